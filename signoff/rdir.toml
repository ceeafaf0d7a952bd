include = ["signoff/rdir.limits.toml", "signoff/rdir.bumps.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/asap7/rdir/main/1_2_yosys.v"
odb = "build/flow/results/asap7/rdir/main/6_final.odb"
gds = "build/flow/results/asap7/rdir/main/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "every flop is swapped for its scan twin after synthesis, and the chains are stitched after placement"


# Scan ports carry no data in func, where scan_en is held at 0. The specification budgets them only in
# shift, and in func they take the mesh ports' share of the period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["core_reset.first_stage"]
modes = ["func"]
reason = "rst_n is sampled into two plain flops on clk with no asynchronous clear, and every register takes the second flop as a synchronous reset, so assertion and release are both synchronous and clk must run"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["cfg_reset.first_stage"]
modes = ["func"]
reason = "cfg_rst_n is sampled into two plain flops on cfg_clk with no asynchronous clear, and every register of the port takes the second flop as a synchronous reset, so assertion and release are both synchronous and cfg_clk must run"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_port.request", "cfg_port.core_ack", "regs.init_done"]
reason = "register access handshake: the request enters clk and the acknowledge and INIT_DONE enter cfg_clk, each through two stages"

[[crossing]]
scheme = "qualified"
from = ["cfg_port.access_address", "cfg_port.access_write", "cfg_port.access_write_data"]
reason = "the access fields are frozen while the request is up, and the core takes them only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["cfg_port.read_hold"]
to = ["cfg_port.cfg_rdata"]
reason = "read data is held in clk until the access completes, and cfg_rdata takes it only once the synchronized acknowledge is seen"

# PORT BITS THAT THE SPECIFICATION LEAVES UNUSED
[[allow]]
what = "unread_input"
names = ["cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]",
         "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]",
         "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no writable register field lies above bit 17 (INJECT[17] is the highest)"

[[allow]]
what = "unread_input"
names = ["mesh_in_flit[10]", "mesh_in_flit[11]", "mesh_in_flit[12]", "mesh_in_flit[13]", "mesh_in_flit[14]",
         "mesh_in_flit[15]"]
reason = "an inbound flit's destination field names this slice, which the mesh stop has already matched"

[[allow]]
what = "unread_input"
names = ["mesh_in_flit[82]", "mesh_in_flit[83]", "mesh_in_flit[84]", "mesh_in_flit[85]", "mesh_in_flit[86]",
         "mesh_in_flit[87]", "mesh_in_flit[88]", "mesh_in_flit[89]", "mesh_in_flit[90]", "mesh_in_flit[91]",
         "mesh_in_flit[92]", "mesh_in_flit[93]", "mesh_in_flit[94]", "mesh_in_flit[95]", "mesh_in_flit[96]",
         "mesh_in_flit[97]", "mesh_in_flit[98]", "mesh_in_flit[99]", "mesh_in_flit[100]", "mesh_in_flit[101]",
         "mesh_in_flit[102]", "mesh_in_flit[103]", "mesh_in_flit[104]", "mesh_in_flit[105]", "mesh_in_flit[106]",
         "mesh_in_flit[107]", "mesh_in_flit[108]", "mesh_in_flit[109]", "mesh_in_flit[110]", "mesh_in_flit[111]",
         "mesh_in_flit[112]", "mesh_in_flit[113]", "mesh_in_flit[114]", "mesh_in_flit[115]", "mesh_in_flit[116]",
         "mesh_in_flit[117]", "mesh_in_flit[118]", "mesh_in_flit[119]", "mesh_in_flit[120]", "mesh_in_flit[121]",
         "mesh_in_flit[122]", "mesh_in_flit[123]", "mesh_in_flit[124]", "mesh_in_flit[125]", "mesh_in_flit[126]",
         "mesh_in_flit[127]"]
reason = "bits 95 to 82 are reserved and bits 127 to 96 carry the mesh stop's own routing fields, both ignored on receipt"

[[allow]]
what = "constant_output"
names = ["cfg_rdata[18]", "cfg_rdata[19]", "cfg_rdata[20]", "cfg_rdata[21]", "cfg_rdata[22]", "cfg_rdata[23]",
         "cfg_rdata[24]", "cfg_rdata[25]", "cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]",
         "cfg_rdata[30]"]
reason = "no register has a field in bits 30 to 18, which read as 0"

[[allow]]
what = "constant_output"
names = ["mesh_out_flit[69]", "mesh_out_flit[70]", "mesh_out_flit[71]", "mesh_out_flit[72]", "mesh_out_flit[73]",
         "mesh_out_flit[74]", "mesh_out_flit[75]", "mesh_out_flit[76]", "mesh_out_flit[77]", "mesh_out_flit[78]",
         "mesh_out_flit[79]", "mesh_out_flit[80]", "mesh_out_flit[81]", "mesh_out_flit[82]", "mesh_out_flit[83]",
         "mesh_out_flit[84]", "mesh_out_flit[85]", "mesh_out_flit[86]", "mesh_out_flit[87]", "mesh_out_flit[88]",
         "mesh_out_flit[89]", "mesh_out_flit[90]", "mesh_out_flit[91]", "mesh_out_flit[92]", "mesh_out_flit[93]",
         "mesh_out_flit[94]", "mesh_out_flit[95]"]
reason = "outbound flits carry 0 in the request ID (bits 81 to 69) and reserved (bits 95 to 82) fields"

# GENERATED VIEWS
[[rebuilt]]
committed = "signoff/rdir.bumps.toml"
built = "build/bumps/rdir.bumps.toml"

[[rebuilt]]
committed = "views/rdir.lef"
built = "build/views/main/rdir.lef"

[[rebuilt]]
committed = "views/rdir_*.lib"
built = "build/views/main/rdir_*.lib"
