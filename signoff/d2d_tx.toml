include = ["signoff/d2d_tx.limits.toml", "signoff/d2d_tx.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/d2d_tx/results/asap7/d2d_tx/base/1_2_yosys.v"
odb = "build/d2d_tx/results/asap7/d2d_tx/base/6_final.odb"
gds = "build/d2d_tx/results/asap7/d2d_tx/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/d2d_tx.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/d2d_tx.shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "d2d_link"
lef = "build/d2d_link/results/asap7/d2d_link/base/d2d_link.lef"
gds = "build/d2d_link/results/asap7/d2d_link/base/6_final.gds"
lib = { slow = "build/d2d_link/results/asap7/d2d_link/base/d2d_link_slow.lib", typical = "build/d2d_link/results/asap7/d2d_link/base/d2d_link_typ.lib", fast = "build/d2d_link/results/asap7/d2d_link/base/d2d_link_fast.lib" }
report = "build/signoff/d2d_link/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after synthesis and the chains stitched after placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_spine.u_regs.req_level", "u_spine.u_regs.ack_level", "cfg_rst_n"]
reason = "four-phase register port handshake: request level into clk_core, acknowledge level back into clk_cfg; the cfg_rst_n pin into clk_core, which takes no access while its copy is low"

[[crossing]]
scheme = "qualified"
from = ["u_spine.u_regs.hold_addr", "u_spine.u_regs.hold_wdata", "u_spine.u_regs.hold_we", "u_spine.u_regs.read_hold"]
reason = "address, write data and read data are held by the handshake: clk_core captures them on the synchronised request only while its copy of cfg_rst_n is high, and clk_cfg on the synchronised acknowledge, which stays high through a clk_core reset until the request falls"

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "registers are word addressed and every writable field lies in bits 15:0 (Utiel-D2D interface, section Register map)"

[[fault]]
patch = "tests/faults/lane_active_reset.patch"
command = "scripts/check_reset_x.sh"
says = "RESET-X FAIL"

[[fault]]
patch = "tests/faults/replay_status_reset.patch"
fails = "bench"
