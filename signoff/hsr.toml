include = ["signoff/hsr.limits.toml", "signoff/hsr_bumps.toml"]
design = "design.json"
patience = 4

[vars]
top = "build/hsr"

[files]
synth = "$top/1_synth.v"
odb = "$top/6_final.odb"
gds = "$top/6_final.gds"

# Ports and modes that the specification gives no budget for: test ports at
# speed, functional ports in shift, clocks and resets. They keep the drivers
# and loads of the locked entries and no looser budget than the tightest.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "build/lib/fakeregfile_128x64.lib" }
model = ["tb/fakeregfile_128x64.sv"]

[[macro]]
name = "hsr_pipe"
lef = "build/hsr_pipe/views/hsr_pipe.lef"
gds = "build/hsr_pipe/6_final.gds"
lib = { slow = "build/hsr_pipe/views/hsr_pipe_ss.lib", typical = "build/hsr_pipe/views/hsr_pipe_tt.lib", fast = "build/hsr_pipe/views/hsr_pipe_ff.lib" }

[[mode]]
name = "func"
sdc = ["flow/sdc/hsr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/hsr_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/hsr_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/hsr_mbist.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_lockup*.u_latch/D" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement. The stitch also moves each lockup latch's D from the unit's scan_in, where the RTL has it, to the last flop of its top segment; the latch drives only its pipe's scan_in, which the pipe reads only while scan_en is 1, so its D is held in both designs, and the shift through it is tested by the scan shift simulation on the final netlists (make scan-sim-top)"

[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]"]
reason = "the parameter base is 256-byte aligned and every record is a whole number of 32-byte beats, so each burst address is a multiple of 32 and its five low bits are 0"

[[allow]]
what = "constant_output"
names = ["axi_arlen[3]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]"]
reason = "a parameter record is 1, 2, 4 or 8 beats of 32 bytes, so every burst length (ARLEN) is at most 7 and its five high bits are 0"

[[allow]]
what = "constant_output"
names = ["axi_arid"]
reason = "every read is issued with ID 0, so the fabric returns data in order"

[[allow]]
what = "constant_output"
names = ["axi_arsize", "axi_arburst", "axi_arlock", "axi_arcache", "axi_arprot", "axi_arqos"]
reason = "fixed read attributes of the master: 32-byte beats, INCR bursts, normal non-cacheable bufferable accesses, and no lock, protection or QoS attributes"

[[allow]]
what = "unread_input"
names = ["axi_rid"]
reason = "the master uses one ID, so beats come back in issue order and are matched to their bursts by the fetcher's own tracker"

[[allow]]
what = "unread_input"
names = ["prim_data[285]", "prim_data[286]", "prim_data[287]", "prim_data[288]", "prim_data[289]", "prim_data[29*]", "prim_data[30*]", "prim_data[31*]"]
reason = "bits 319:285 are reserved in every packet kind, because the largest packet (PRIM) ends at bit 284"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.first_stage"]
reason = "the core reset enters clk through the two-flop reset synchronizer, which every top flop and the pipes' reset register take"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture"]
reason = "test_mode bypasses the reset synchronizer, so the tester drives rst_n straight into every synchronous reset. It holds the pin steady through each capture, and the SDC bounds the path to one clk cycle"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.status_launch"]
to = ["u_tap.u_status_sync.first_stage"]
reason = "the sticky status bits are registered on clk and taken to tck through hsr_sync, two flops each. Each bit holds once set and is read on its own, so bits may arrive in different tck cycles"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 asynchronous TAP reset, which the tester releases with tms at 1. In Test-Logic-Reset with tms at 1 the next value of every TAP flop equals its reset value, so a release close to a tck edge cannot move the state"

[[coverage.exclude]]
module = "hsr_scanner"
text = ["default: begin"]
reason = "the state register holds one of its five named codes from the first reset on, so the recovery arm for the three unused codes is never taken"

[[allow]]
what = "latch"
names = ["u_lockup*"]
reason = "scan lockup latches (DLLx1), where each unit chain crosses from the top's clock branch into a pipe; they carry scan data only"
