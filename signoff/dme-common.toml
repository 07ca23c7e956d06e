# Dewberry-DME sign-off, parts common to both speed grades
# Included by the configuration of the 1.2 GHz grade (signoff/dme-fast.toml)
# and of the 1.0 GHz grade (signoff/dme.toml). The modes and the budget of
# the scan ports in functional use follow the core clock, so each grade
# sets its own.

# Clocks and resets, which the port budgets leave out
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "fclk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "frst_n"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

# Functional ports in shift
# The tester drives and samples every port on the shift clocks with the
# budget of the scan ports. The resets act as inputs there, since test mode
# bypasses their synchronizers.
[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "frst_n"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "l2_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "lsu_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "mesh_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# The AHB slave's six states take six of the eight codes, and no input
# leads to the other two, which the default arm would return to IDLE.
[[coverage.exclude]]
module = "dme_regs"
text = ["default: begin"]
reason = "no input leads to the two unused codes of the AHB slave's state"

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin and stitches the chains to scan_in and scan_out"

# Input bits that the interface leaves unread
[[allow]]
what = "unread_input"
names = [
    "lsu_hint[43]",
    "lsu_hint[44]",
    "lsu_hint[45]",
    "lsu_hint[46]",
    "lsu_hint[47]",
    "mesh_ack[6]",
    "mesh_ack[7]",
    "mesh_ack[8]",
    "mesh_ack[9]",
    "mesh_ack[10]",
    "mesh_ack[11]",
    "mesh_ack[12]",
    "mesh_ack[13]",
    "mesh_ack[14]",
    "mesh_ack[15]",
    "ahb_haddr[0]",
    "ahb_haddr[1]",
    "ahb_htrans[0]",
]
reason = "reserved hint and acknowledgment bits are ignored, only word accesses are served, and NONSEQ and SEQ start an access alike"

# Crossings between clk and fclk, and the asynchronous resets

[[crossing]]
scheme = "reset"
from = ["rst_n", "frst_n"]
to = ["u_core_reset.stages*", "u_fabric_reset.stages*"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through their own two-flop reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request*", "u_regs.acknowledge*"]
reason = "four-phase handshake of an AHB access, request into clk and acknowledge into fclk, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stages*"]
to = ["u_regs.u_core_reset_sync.first_stage*"]
reason = "the core reset state enters fclk through a two-flop synchronizer, so that an access during a core reset ends with ERROR"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_regs.u_core_reset_sync.first_stage*"]
modes = ["shift"]
reason = "with the reset synchronizer bypassed, the core reset pin itself enters fclk through the two-flop synchronizer of the core reset state"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, so the tester drives the core reset straight to the registers that it resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.irq_core*"]
reason = "the interrupt is computed in clk and enters fclk through a two-flop synchronizer before its pin register"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_*"]
reason = "held address, write flag and data load a fclk cycle before the request rises, and the core side loads them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data*"]
reason = "held read data load in the access cycle, and the fabric side loads them only on the synchronized acknowledge"

# Power and static IR drop
# The block is fed where the chip's M9 grid crosses its M8 supply straps.
# The M9 straps are vertical, in VDD and VSS pairs at a pitch of 21.6 um,
# VDD 5.4 um right of the core's left edge, so each rail has five feed
# points on every one of its 25 M8 straps. The workload run's steady
# window gives the activity. scripts/power_sources.py writes the sources
# lines from the grid settings.
[power]
mode = "func"
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
sources.VDD = [["M8", 7.560, 6.160], ["M8", 29.160, 6.160], ["M8", 50.760, 6.160], ["M8", 72.360, 6.160], ["M8", 93.960, 6.160], ["M8", 7.560, 11.560], ["M8", 29.160, 11.560], ["M8", 50.760, 11.560], ["M8", 72.360, 11.560], ["M8", 93.960, 11.560], ["M8", 7.560, 16.960], ["M8", 29.160, 16.960], ["M8", 50.760, 16.960], ["M8", 72.360, 16.960], ["M8", 93.960, 16.960], ["M8", 7.560, 22.360], ["M8", 29.160, 22.360], ["M8", 50.760, 22.360], ["M8", 72.360, 22.360], ["M8", 93.960, 22.360], ["M8", 7.560, 27.760], ["M8", 29.160, 27.760], ["M8", 50.760, 27.760], ["M8", 72.360, 27.760], ["M8", 93.960, 27.760], ["M8", 7.560, 33.160], ["M8", 29.160, 33.160], ["M8", 50.760, 33.160], ["M8", 72.360, 33.160], ["M8", 93.960, 33.160], ["M8", 7.560, 38.560], ["M8", 29.160, 38.560], ["M8", 50.760, 38.560], ["M8", 72.360, 38.560], ["M8", 93.960, 38.560], ["M8", 7.560, 43.960], ["M8", 29.160, 43.960], ["M8", 50.760, 43.960], ["M8", 72.360, 43.960], ["M8", 93.960, 43.960], ["M8", 7.560, 49.360], ["M8", 29.160, 49.360], ["M8", 50.760, 49.360], ["M8", 72.360, 49.360], ["M8", 93.960, 49.360], ["M8", 7.560, 54.760], ["M8", 29.160, 54.760], ["M8", 50.760, 54.760], ["M8", 72.360, 54.760], ["M8", 93.960, 54.760], ["M8", 7.560, 60.160], ["M8", 29.160, 60.160], ["M8", 50.760, 60.160], ["M8", 72.360, 60.160], ["M8", 93.960, 60.160], ["M8", 7.560, 65.560], ["M8", 29.160, 65.560], ["M8", 50.760, 65.560], ["M8", 72.360, 65.560], ["M8", 93.960, 65.560], ["M8", 7.560, 70.960], ["M8", 29.160, 70.960], ["M8", 50.760, 70.960], ["M8", 72.360, 70.960], ["M8", 93.960, 70.960], ["M8", 7.560, 76.360], ["M8", 29.160, 76.360], ["M8", 50.760, 76.360], ["M8", 72.360, 76.360], ["M8", 93.960, 76.360], ["M8", 7.560, 81.760], ["M8", 29.160, 81.760], ["M8", 50.760, 81.760], ["M8", 72.360, 81.760], ["M8", 93.960, 81.760], ["M8", 7.560, 87.160], ["M8", 29.160, 87.160], ["M8", 50.760, 87.160], ["M8", 72.360, 87.160], ["M8", 93.960, 87.160], ["M8", 7.560, 92.560], ["M8", 29.160, 92.560], ["M8", 50.760, 92.560], ["M8", 72.360, 92.560], ["M8", 93.960, 92.560], ["M8", 7.560, 97.960], ["M8", 29.160, 97.960], ["M8", 50.760, 97.960], ["M8", 72.360, 97.960], ["M8", 93.960, 97.960], ["M8", 7.560, 103.360], ["M8", 29.160, 103.360], ["M8", 50.760, 103.360], ["M8", 72.360, 103.360], ["M8", 93.960, 103.360], ["M8", 7.560, 108.760], ["M8", 29.160, 108.760], ["M8", 50.760, 108.760], ["M8", 72.360, 108.760], ["M8", 93.960, 108.760], ["M8", 7.560, 114.160], ["M8", 29.160, 114.160], ["M8", 50.760, 114.160], ["M8", 72.360, 114.160], ["M8", 93.960, 114.160], ["M8", 7.560, 119.560], ["M8", 29.160, 119.560], ["M8", 50.760, 119.560], ["M8", 72.360, 119.560], ["M8", 93.960, 119.560], ["M8", 7.560, 124.960], ["M8", 29.160, 124.960], ["M8", 50.760, 124.960], ["M8", 72.360, 124.960], ["M8", 93.960, 124.960], ["M8", 7.560, 130.360], ["M8", 29.160, 130.360], ["M8", 50.760, 130.360], ["M8", 72.360, 130.360], ["M8", 93.960, 130.360], ["M8", 7.560, 135.760], ["M8", 29.160, 135.760], ["M8", 50.760, 135.760], ["M8", 72.360, 135.760], ["M8", 93.960, 135.760]]
sources.VSS = [["M8", 18.360, 8.860], ["M8", 39.960, 8.860], ["M8", 61.560, 8.860], ["M8", 83.160, 8.860], ["M8", 104.760, 8.860], ["M8", 18.360, 14.260], ["M8", 39.960, 14.260], ["M8", 61.560, 14.260], ["M8", 83.160, 14.260], ["M8", 104.760, 14.260], ["M8", 18.360, 19.660], ["M8", 39.960, 19.660], ["M8", 61.560, 19.660], ["M8", 83.160, 19.660], ["M8", 104.760, 19.660], ["M8", 18.360, 25.060], ["M8", 39.960, 25.060], ["M8", 61.560, 25.060], ["M8", 83.160, 25.060], ["M8", 104.760, 25.060], ["M8", 18.360, 30.460], ["M8", 39.960, 30.460], ["M8", 61.560, 30.460], ["M8", 83.160, 30.460], ["M8", 104.760, 30.460], ["M8", 18.360, 35.860], ["M8", 39.960, 35.860], ["M8", 61.560, 35.860], ["M8", 83.160, 35.860], ["M8", 104.760, 35.860], ["M8", 18.360, 41.260], ["M8", 39.960, 41.260], ["M8", 61.560, 41.260], ["M8", 83.160, 41.260], ["M8", 104.760, 41.260], ["M8", 18.360, 46.660], ["M8", 39.960, 46.660], ["M8", 61.560, 46.660], ["M8", 83.160, 46.660], ["M8", 104.760, 46.660], ["M8", 18.360, 52.060], ["M8", 39.960, 52.060], ["M8", 61.560, 52.060], ["M8", 83.160, 52.060], ["M8", 104.760, 52.060], ["M8", 18.360, 57.460], ["M8", 39.960, 57.460], ["M8", 61.560, 57.460], ["M8", 83.160, 57.460], ["M8", 104.760, 57.460], ["M8", 18.360, 62.860], ["M8", 39.960, 62.860], ["M8", 61.560, 62.860], ["M8", 83.160, 62.860], ["M8", 104.760, 62.860], ["M8", 18.360, 68.260], ["M8", 39.960, 68.260], ["M8", 61.560, 68.260], ["M8", 83.160, 68.260], ["M8", 104.760, 68.260], ["M8", 18.360, 73.660], ["M8", 39.960, 73.660], ["M8", 61.560, 73.660], ["M8", 83.160, 73.660], ["M8", 104.760, 73.660], ["M8", 18.360, 79.060], ["M8", 39.960, 79.060], ["M8", 61.560, 79.060], ["M8", 83.160, 79.060], ["M8", 104.760, 79.060], ["M8", 18.360, 84.460], ["M8", 39.960, 84.460], ["M8", 61.560, 84.460], ["M8", 83.160, 84.460], ["M8", 104.760, 84.460], ["M8", 18.360, 89.860], ["M8", 39.960, 89.860], ["M8", 61.560, 89.860], ["M8", 83.160, 89.860], ["M8", 104.760, 89.860], ["M8", 18.360, 95.260], ["M8", 39.960, 95.260], ["M8", 61.560, 95.260], ["M8", 83.160, 95.260], ["M8", 104.760, 95.260], ["M8", 18.360, 100.660], ["M8", 39.960, 100.660], ["M8", 61.560, 100.660], ["M8", 83.160, 100.660], ["M8", 104.760, 100.660], ["M8", 18.360, 106.060], ["M8", 39.960, 106.060], ["M8", 61.560, 106.060], ["M8", 83.160, 106.060], ["M8", 104.760, 106.060], ["M8", 18.360, 111.460], ["M8", 39.960, 111.460], ["M8", 61.560, 111.460], ["M8", 83.160, 111.460], ["M8", 104.760, 111.460], ["M8", 18.360, 116.860], ["M8", 39.960, 116.860], ["M8", 61.560, 116.860], ["M8", 83.160, 116.860], ["M8", 104.760, 116.860], ["M8", 18.360, 122.260], ["M8", 39.960, 122.260], ["M8", 61.560, 122.260], ["M8", 83.160, 122.260], ["M8", 104.760, 122.260], ["M8", 18.360, 127.660], ["M8", 39.960, 127.660], ["M8", 61.560, 127.660], ["M8", 83.160, 127.660], ["M8", 104.760, 127.660], ["M8", 18.360, 133.060], ["M8", 39.960, 133.060], ["M8", 61.560, 133.060], ["M8", 83.160, 133.060], ["M8", 104.760, 133.060], ["M8", 18.360, 138.460], ["M8", 39.960, 138.460], ["M8", 61.560, 138.460], ["M8", 83.160, 138.460], ["M8", 104.760, 138.460]]

# Base outline
# The base die of 116.100 x 160.650 um holds the routed block at 42%
# utilization (flow/outline.tcl). The strip outline is smaller, so one
# bound serves both.
[[goal]]
figure = "die_area_um2"
max = 18651.47

