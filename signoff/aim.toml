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

# Error completions on a disabled queue dropped and counted as before release 1.2: the
# testbench's error and indirect runs must see the lost error fires and the wrong DROPPED count.
[[fault]]
patch = "tests/faults/disabled_error_event.patch"
fails = "bench:run/test=error"

# A close must load the profile entry of the row's own profile and new band, and an indirect
# read must return the row's words in place: the indirect run's rows 200 to 207 show each.
[[fault]]
patch = "tests/faults/close_other_band.patch"
fails = "bench:run/test=indirect"

[[fault]]
patch = "tests/faults/close_other_profile.patch"
fails = "bench:run/test=indirect"

[[fault]]
patch = "tests/faults/row_read_swapped.patch"
fails = "bench:run/test=indirect"

# The chip's grid feeds the block through its M9 straps at the supply bumps, on a 50 um
# grid per rail; each net is fed on every strap under a bump's 16 um pad, at three points.
# Written by flow/scripts/ir_drop.tcl (make ir-drop) for the present strap pitch.
# Power and the drop computed from it are taken over the workload run's traffic window,
# one completion a cycle, between the bench's two FIGURE lines.
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
sources.VDD = [["M9", 7.480, 4.220], ["M9", 7.480, 11.220], ["M9", 13.880, 4.220], ["M9", 13.880, 11.220], ["M9", 20.280, 4.220], ["M9", 20.280, 11.220], ["M9", 7.480, 47.220], ["M9", 7.480, 54.220], ["M9", 7.480, 61.220], ["M9", 13.880, 47.220], ["M9", 13.880, 54.220], ["M9", 13.880, 61.220], ["M9", 20.280, 47.220], ["M9", 20.280, 54.220], ["M9", 20.280, 61.220], ["M9", 7.480, 97.220], ["M9", 7.480, 104.220], ["M9", 7.480, 111.220], ["M9", 13.880, 97.220], ["M9", 13.880, 104.220], ["M9", 13.880, 111.220], ["M9", 20.280, 97.220], ["M9", 20.280, 104.220], ["M9", 20.280, 111.220], ["M9", 7.480, 147.220], ["M9", 7.480, 154.220], ["M9", 7.480, 161.220], ["M9", 13.880, 147.220], ["M9", 13.880, 154.220], ["M9", 13.880, 161.220], ["M9", 20.280, 147.220], ["M9", 20.280, 154.220], ["M9", 20.280, 161.220], ["M9", 7.480, 197.220], ["M9", 7.480, 204.220], ["M9", 13.880, 197.220], ["M9", 13.880, 204.220], ["M9", 20.280, 197.220], ["M9", 20.280, 204.220], ["M9", 58.680, 4.220], ["M9", 58.680, 11.220], ["M9", 65.080, 4.220], ["M9", 65.080, 11.220], ["M9", 71.480, 4.220], ["M9", 71.480, 11.220], ["M9", 58.680, 47.220], ["M9", 58.680, 54.220], ["M9", 58.680, 61.220], ["M9", 65.080, 47.220], ["M9", 65.080, 54.220], ["M9", 65.080, 61.220], ["M9", 71.480, 47.220], ["M9", 71.480, 54.220], ["M9", 71.480, 61.220], ["M9", 58.680, 97.220], ["M9", 58.680, 104.220], ["M9", 58.680, 111.220], ["M9", 65.080, 97.220], ["M9", 65.080, 104.220], ["M9", 65.080, 111.220], ["M9", 71.480, 97.220], ["M9", 71.480, 104.220], ["M9", 71.480, 111.220], ["M9", 58.680, 147.220], ["M9", 58.680, 154.220], ["M9", 58.680, 161.220], ["M9", 65.080, 147.220], ["M9", 65.080, 154.220], ["M9", 65.080, 161.220], ["M9", 71.480, 147.220], ["M9", 71.480, 154.220], ["M9", 71.480, 161.220], ["M9", 58.680, 197.220], ["M9", 58.680, 204.220], ["M9", 65.080, 197.220], ["M9", 65.080, 204.220], ["M9", 71.480, 197.220], ["M9", 71.480, 204.220], ["M9", 109.880, 4.220], ["M9", 109.880, 11.220], ["M9", 116.280, 4.220], ["M9", 116.280, 11.220], ["M9", 109.880, 47.220], ["M9", 109.880, 54.220], ["M9", 109.880, 61.220], ["M9", 116.280, 47.220], ["M9", 116.280, 54.220], ["M9", 116.280, 61.220], ["M9", 109.880, 97.220], ["M9", 109.880, 104.220], ["M9", 109.880, 111.220], ["M9", 116.280, 97.220], ["M9", 116.280, 104.220], ["M9", 116.280, 111.220], ["M9", 109.880, 147.220], ["M9", 109.880, 154.220], ["M9", 109.880, 161.220], ["M9", 116.280, 147.220], ["M9", 116.280, 154.220], ["M9", 116.280, 161.220], ["M9", 109.880, 197.220], ["M9", 109.880, 204.220], ["M9", 116.280, 197.220], ["M9", 116.280, 204.220], ["M9", 161.080, 4.220], ["M9", 161.080, 11.220], ["M9", 167.480, 4.220], ["M9", 167.480, 11.220], ["M9", 161.080, 47.220], ["M9", 161.080, 54.220], ["M9", 161.080, 61.220], ["M9", 167.480, 47.220], ["M9", 167.480, 54.220], ["M9", 167.480, 61.220], ["M9", 161.080, 97.220], ["M9", 161.080, 104.220], ["M9", 161.080, 111.220], ["M9", 167.480, 97.220], ["M9", 167.480, 104.220], ["M9", 167.480, 111.220], ["M9", 161.080, 147.220], ["M9", 161.080, 154.220], ["M9", 161.080, 161.220], ["M9", 167.480, 147.220], ["M9", 167.480, 154.220], ["M9", 167.480, 161.220], ["M9", 161.080, 197.220], ["M9", 161.080, 204.220], ["M9", 167.480, 197.220], ["M9", 167.480, 204.220], ["M9", 212.280, 4.220], ["M9", 212.280, 11.220], ["M9", 218.680, 4.220], ["M9", 218.680, 11.220], ["M9", 212.280, 47.220], ["M9", 212.280, 54.220], ["M9", 212.280, 61.220], ["M9", 218.680, 47.220], ["M9", 218.680, 54.220], ["M9", 218.680, 61.220], ["M9", 212.280, 97.220], ["M9", 212.280, 104.220], ["M9", 212.280, 111.220], ["M9", 218.680, 97.220], ["M9", 218.680, 104.220], ["M9", 218.680, 111.220], ["M9", 212.280, 147.220], ["M9", 212.280, 154.220], ["M9", 212.280, 161.220], ["M9", 218.680, 147.220], ["M9", 218.680, 154.220], ["M9", 218.680, 161.220], ["M9", 212.280, 197.220], ["M9", 212.280, 204.220], ["M9", 218.680, 197.220], ["M9", 218.680, 204.220]]
sources.VSS = [["M9", 36.280, 22.220], ["M9", 36.280, 29.220], ["M9", 36.280, 36.220], ["M9", 42.680, 22.220], ["M9", 42.680, 29.220], ["M9", 42.680, 36.220], ["M9", 36.280, 72.220], ["M9", 36.280, 79.220], ["M9", 36.280, 86.220], ["M9", 42.680, 72.220], ["M9", 42.680, 79.220], ["M9", 42.680, 86.220], ["M9", 36.280, 122.220], ["M9", 36.280, 129.220], ["M9", 36.280, 136.220], ["M9", 42.680, 122.220], ["M9", 42.680, 129.220], ["M9", 42.680, 136.220], ["M9", 36.280, 172.220], ["M9", 36.280, 179.220], ["M9", 36.280, 186.220], ["M9", 42.680, 172.220], ["M9", 42.680, 179.220], ["M9", 42.680, 186.220], ["M9", 87.480, 22.220], ["M9", 87.480, 29.220], ["M9", 87.480, 36.220], ["M9", 93.880, 22.220], ["M9", 93.880, 29.220], ["M9", 93.880, 36.220], ["M9", 87.480, 72.220], ["M9", 87.480, 79.220], ["M9", 87.480, 86.220], ["M9", 93.880, 72.220], ["M9", 93.880, 79.220], ["M9", 93.880, 86.220], ["M9", 87.480, 122.220], ["M9", 87.480, 129.220], ["M9", 87.480, 136.220], ["M9", 93.880, 122.220], ["M9", 93.880, 129.220], ["M9", 93.880, 136.220], ["M9", 87.480, 172.220], ["M9", 87.480, 179.220], ["M9", 87.480, 186.220], ["M9", 93.880, 172.220], ["M9", 93.880, 179.220], ["M9", 93.880, 186.220], ["M9", 132.280, 22.220], ["M9", 132.280, 29.220], ["M9", 132.280, 36.220], ["M9", 138.680, 22.220], ["M9", 138.680, 29.220], ["M9", 138.680, 36.220], ["M9", 145.080, 22.220], ["M9", 145.080, 29.220], ["M9", 145.080, 36.220], ["M9", 132.280, 72.220], ["M9", 132.280, 79.220], ["M9", 132.280, 86.220], ["M9", 138.680, 72.220], ["M9", 138.680, 79.220], ["M9", 138.680, 86.220], ["M9", 145.080, 72.220], ["M9", 145.080, 79.220], ["M9", 145.080, 86.220], ["M9", 132.280, 122.220], ["M9", 132.280, 129.220], ["M9", 132.280, 136.220], ["M9", 138.680, 122.220], ["M9", 138.680, 129.220], ["M9", 138.680, 136.220], ["M9", 145.080, 122.220], ["M9", 145.080, 129.220], ["M9", 145.080, 136.220], ["M9", 132.280, 172.220], ["M9", 132.280, 179.220], ["M9", 132.280, 186.220], ["M9", 138.680, 172.220], ["M9", 138.680, 179.220], ["M9", 138.680, 186.220], ["M9", 145.080, 172.220], ["M9", 145.080, 179.220], ["M9", 145.080, 186.220], ["M9", 183.480, 22.220], ["M9", 183.480, 29.220], ["M9", 183.480, 36.220], ["M9", 189.880, 22.220], ["M9", 189.880, 29.220], ["M9", 189.880, 36.220], ["M9", 196.280, 22.220], ["M9", 196.280, 29.220], ["M9", 196.280, 36.220], ["M9", 183.480, 72.220], ["M9", 183.480, 79.220], ["M9", 183.480, 86.220], ["M9", 189.880, 72.220], ["M9", 189.880, 79.220], ["M9", 189.880, 86.220], ["M9", 196.280, 72.220], ["M9", 196.280, 79.220], ["M9", 196.280, 86.220], ["M9", 183.480, 122.220], ["M9", 183.480, 129.220], ["M9", 183.480, 136.220], ["M9", 189.880, 122.220], ["M9", 189.880, 129.220], ["M9", 189.880, 136.220], ["M9", 196.280, 122.220], ["M9", 196.280, 129.220], ["M9", 196.280, 136.220], ["M9", 183.480, 172.220], ["M9", 183.480, 179.220], ["M9", 183.480, 186.220], ["M9", 189.880, 172.220], ["M9", 189.880, 179.220], ["M9", 189.880, 186.220], ["M9", 196.280, 172.220], ["M9", 196.280, 179.220], ["M9", 196.280, 186.220]]

# Power outside the SRAMs on the traffic window: at most 85% of release 1.2's, which
# measured 20.729 mW on its own layout (run 019: 62.742 mW in all, 42.012 in the SRAMs).
# The SRAM views charge their clock pin on every edge whatever the enable, so the total
# is reported beside it and not judged.
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 17.620

# Release 2.0 is the 1.0 GHz speed grade of the same layout: the core clock's period, as
# the constraints and design.json give it, is at most 1.0 ns. The locked limits stay at
# the 875 MHz part's 1.1428 ns, which a 1.0 ns period meets a fortiori.
[[goal]]
figure = "period_ns"
max = 1.0
