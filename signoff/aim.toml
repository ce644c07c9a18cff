include = "signoff/aim.limits.toml"
design = "design.json"

[files]
synth = "build/synth/aim.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# aged slow corner written by the technology script
[[corner]]
name = "SS_eol"
lib = ["build/tech/lib/*_SS_eol.lib"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan; the RTL ties scan_out low"

# reserved fields of the links, the APB byte offset and protection, and the test mode
[[allow]]
what = "unread_input"
names = ["cpl_data[11]", "cpl_data[12]", "cpl_data[13]", "cpl_data[14]", "cpl_data[15]", "cpl_data[50]", "cpl_data[51]", "cpl_data[52]", "cpl_data[53]", "cpl_data[54]", "cpl_data[55]", "cpl_data[56]", "cpl_data[57]", "cpl_data[58]", "cpl_data[59]", "cpl_data[60]", "cpl_data[61]", "cpl_data[62]", "cpl_data[63]"]
reason = "reserved bits of the completion event, ignored as the interface specifies"

[[allow]]
what = "unread_input"
names = ["db_data[13]", "db_data[14]", "db_data[15]"]
reason = "reserved bits of the doorbell, ignored as the interface specifies"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pprot"]
reason = "registers are word-aligned and APB protection is ignored, as the interface specifies"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "no test-mode control is needed: resets are synchronous and clock gates take scan_en as their test enable"

# clock-domain crossings of the APB bridge and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req_level", "u_regs.ack_level", "u_regs.core_ready"]
reason = "levels of the four-phase handshake and the core's ready state, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.stage1"]
modes = ["func"]
reason = "asynchronous core reset, synchronized in clk and applied synchronously"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb.u_reset_sync.stage1"]
modes = ["func"]
reason = "asynchronous APB reset, synchronized in pclk and applied synchronously"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_addr", "u_apb.hold_write", "u_apb.hold_wdata", "u_apb.hold_strb"]
to = ["u_regs.copy_addr", "u_regs.copy_write", "u_regs.copy_wdata", "u_regs.copy_strb"]
reason = "holding registers are stable while the request is high; the core copies them in the cycle after its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.resp_rdata", "u_regs.resp_error"]
to = ["u_apb.read_data", "u_apb.read_error"]
reason = "the response is held while the acknowledge is high; the APB side samples it after its synchronized acknowledge rises"
