# Apalis-DMX top level: sign-off configuration
include = "signoff/apalis_dmx.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/apalis_dmx/synth.v"
odb = "build/apalis_dmx/final.odb"
gds = "build/apalis_dmx/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/apalis_dmx/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/apalis_dmx/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/apalis_dmx/shift.sdc"]

# Scan ports outside shift: half a core period, since the chains start and end in the spine
[[timing.port]]
name = ["scan_*"]
modes = ["func", "mbist"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Macros
# Each partition holds eight SRAMs, simulated with the project's model (a write replaces the word).
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# The hardened lane-pair partition, with the views and the sign-off report of its own run
[[macro]]
name = "dmx_lane_pair"
lef = "build/dmx_lane_pair/dmx_lane_pair.lef"
gds = "build/dmx_lane_pair/final.gds"
lib = { slow = "build/dmx_lane_pair/dmx_lane_pair_slow.lib", typical = "build/dmx_lane_pair/dmx_lane_pair_typical.lib", fast = "build/dmx_lane_pair/dmx_lane_pair_fast.lib" }
report = "build/signoff/dmx_lane_pair/report.json"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains by placement, after synthesis"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]"]
reason = "transfers are word aligned, so haddr[1:0] is ignored, and htrans[1] alone tells an active transfer (NONSEQ, SEQ) from IDLE and BUSY"

# Crossings and asynchronous inputs
# In scan mode the reset bypass drives the reset pipeline straight from the port, so shift has an
# entry of its own.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "core reset, asserted asynchronously and released through the reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in scan mode the tester drives the core reset through the synchronizer's bypass, timed as an input of the shift clock"

[[crossing]]
scheme = "other"
from = ["hresetn"]
reason = "the AHB reset is released synchronously to hclk by the system, as AHB-Lite requires, and resets only the hclk front end, as a synchronous reset timed with the AHB budget"

[[crossing]]
scheme = "synchroniser"
from = ["*u_ahb_regs.request_reg"]
reason = "four-phase request from the AHB front end into the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["*u_ahb_regs.acknowledge_reg"]
reason = "four-phase acknowledge from the core back into hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_spine.reset_reg"]
reason = "core-in-reset flag into hclk: it rises after the partitions' reset pipeline is released"

[[crossing]]
scheme = "reset"
from = ["u_spine.u_reset_sync.stage_2_reg"]
modes = ["func", "mbist"]
reason = "the synchronized core reset also clears the core-ready flag at once, and reaches hclk only through the core-ready synchronizer"

[[crossing]]
scheme = "qualified"
from = ["*access_write_reg", "*access_addr*", "*access_wdata*"]
reason = "address and write data are held in hclk registers from before the request rises until the acknowledge is seen, and the core reads them only in the cycle after its request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["*u_ahb_regs.read_hold*"]
reason = "read data is held in a core register without reset from before the acknowledge rises, and hclk loads it only after its acknowledge synchronizer"

# Power
# Each partition counts with the power of its own sign-off run, which already holds its eight SRAMs
# at 4 mW each on top of their Liberty power. No macro_mw is given here, so none of that is dropped.
# Bumps stand 40 um apart on each rail (VDD rows at y 30, 70 and 110 um, VSS rows at 10, 50, 90 and
# 130 um), each over an M9 strap of its own net (VDD at x 15 + 20k um, VSS at 5 + 20k um, as
# flow/apalis_dmx/pdn.tcl lays them), and each feeds its strap at five points across a 16 um pad.
[power]
mode = "func"
sources.VDD = [
  ["M9", 15.0, 22.0], ["M9", 15.0, 26.0], ["M9", 15.0, 30.0], ["M9", 15.0, 34.0], ["M9", 15.0, 38.0],
  ["M9", 55.0, 22.0], ["M9", 55.0, 26.0], ["M9", 55.0, 30.0], ["M9", 55.0, 34.0], ["M9", 55.0, 38.0],
  ["M9", 95.0, 22.0], ["M9", 95.0, 26.0], ["M9", 95.0, 30.0], ["M9", 95.0, 34.0], ["M9", 95.0, 38.0],
  ["M9", 135.0, 22.0], ["M9", 135.0, 26.0], ["M9", 135.0, 30.0], ["M9", 135.0, 34.0], ["M9", 135.0, 38.0],
  ["M9", 175.0, 22.0], ["M9", 175.0, 26.0], ["M9", 175.0, 30.0], ["M9", 175.0, 34.0], ["M9", 175.0, 38.0],
  ["M9", 215.0, 22.0], ["M9", 215.0, 26.0], ["M9", 215.0, 30.0], ["M9", 215.0, 34.0], ["M9", 215.0, 38.0],
  ["M9", 255.0, 22.0], ["M9", 255.0, 26.0], ["M9", 255.0, 30.0], ["M9", 255.0, 34.0], ["M9", 255.0, 38.0],
  ["M9", 295.0, 22.0], ["M9", 295.0, 26.0], ["M9", 295.0, 30.0], ["M9", 295.0, 34.0], ["M9", 295.0, 38.0],
  ["M9", 335.0, 22.0], ["M9", 335.0, 26.0], ["M9", 335.0, 30.0], ["M9", 335.0, 34.0], ["M9", 335.0, 38.0],
  ["M9", 375.0, 22.0], ["M9", 375.0, 26.0], ["M9", 375.0, 30.0], ["M9", 375.0, 34.0], ["M9", 375.0, 38.0],
  ["M9", 415.0, 22.0], ["M9", 415.0, 26.0], ["M9", 415.0, 30.0], ["M9", 415.0, 34.0], ["M9", 415.0, 38.0],
  ["M9", 455.0, 22.0], ["M9", 455.0, 26.0], ["M9", 455.0, 30.0], ["M9", 455.0, 34.0], ["M9", 455.0, 38.0],
  ["M9", 495.0, 22.0], ["M9", 495.0, 26.0], ["M9", 495.0, 30.0], ["M9", 495.0, 34.0], ["M9", 495.0, 38.0],
  ["M9", 535.0, 22.0], ["M9", 535.0, 26.0], ["M9", 535.0, 30.0], ["M9", 535.0, 34.0], ["M9", 535.0, 38.0],
  ["M9", 575.0, 22.0], ["M9", 575.0, 26.0], ["M9", 575.0, 30.0], ["M9", 575.0, 34.0], ["M9", 575.0, 38.0],
  ["M9", 615.0, 22.0], ["M9", 615.0, 26.0], ["M9", 615.0, 30.0], ["M9", 615.0, 34.0], ["M9", 615.0, 38.0],
  ["M9", 655.0, 22.0], ["M9", 655.0, 26.0], ["M9", 655.0, 30.0], ["M9", 655.0, 34.0], ["M9", 655.0, 38.0],
  ["M9", 15.0, 62.0], ["M9", 15.0, 66.0], ["M9", 15.0, 70.0], ["M9", 15.0, 74.0], ["M9", 15.0, 78.0],
  ["M9", 55.0, 62.0], ["M9", 55.0, 66.0], ["M9", 55.0, 70.0], ["M9", 55.0, 74.0], ["M9", 55.0, 78.0],
  ["M9", 95.0, 62.0], ["M9", 95.0, 66.0], ["M9", 95.0, 70.0], ["M9", 95.0, 74.0], ["M9", 95.0, 78.0],
  ["M9", 135.0, 62.0], ["M9", 135.0, 66.0], ["M9", 135.0, 70.0], ["M9", 135.0, 74.0], ["M9", 135.0, 78.0],
  ["M9", 175.0, 62.0], ["M9", 175.0, 66.0], ["M9", 175.0, 70.0], ["M9", 175.0, 74.0], ["M9", 175.0, 78.0],
  ["M9", 215.0, 62.0], ["M9", 215.0, 66.0], ["M9", 215.0, 70.0], ["M9", 215.0, 74.0], ["M9", 215.0, 78.0],
  ["M9", 255.0, 62.0], ["M9", 255.0, 66.0], ["M9", 255.0, 70.0], ["M9", 255.0, 74.0], ["M9", 255.0, 78.0],
  ["M9", 295.0, 62.0], ["M9", 295.0, 66.0], ["M9", 295.0, 70.0], ["M9", 295.0, 74.0], ["M9", 295.0, 78.0],
  ["M9", 335.0, 62.0], ["M9", 335.0, 66.0], ["M9", 335.0, 70.0], ["M9", 335.0, 74.0], ["M9", 335.0, 78.0],
  ["M9", 375.0, 62.0], ["M9", 375.0, 66.0], ["M9", 375.0, 70.0], ["M9", 375.0, 74.0], ["M9", 375.0, 78.0],
  ["M9", 415.0, 62.0], ["M9", 415.0, 66.0], ["M9", 415.0, 70.0], ["M9", 415.0, 74.0], ["M9", 415.0, 78.0],
  ["M9", 455.0, 62.0], ["M9", 455.0, 66.0], ["M9", 455.0, 70.0], ["M9", 455.0, 74.0], ["M9", 455.0, 78.0],
  ["M9", 495.0, 62.0], ["M9", 495.0, 66.0], ["M9", 495.0, 70.0], ["M9", 495.0, 74.0], ["M9", 495.0, 78.0],
  ["M9", 535.0, 62.0], ["M9", 535.0, 66.0], ["M9", 535.0, 70.0], ["M9", 535.0, 74.0], ["M9", 535.0, 78.0],
  ["M9", 575.0, 62.0], ["M9", 575.0, 66.0], ["M9", 575.0, 70.0], ["M9", 575.0, 74.0], ["M9", 575.0, 78.0],
  ["M9", 615.0, 62.0], ["M9", 615.0, 66.0], ["M9", 615.0, 70.0], ["M9", 615.0, 74.0], ["M9", 615.0, 78.0],
  ["M9", 655.0, 62.0], ["M9", 655.0, 66.0], ["M9", 655.0, 70.0], ["M9", 655.0, 74.0], ["M9", 655.0, 78.0],
  ["M9", 15.0, 102.0], ["M9", 15.0, 106.0], ["M9", 15.0, 110.0], ["M9", 15.0, 114.0], ["M9", 15.0, 118.0],
  ["M9", 55.0, 102.0], ["M9", 55.0, 106.0], ["M9", 55.0, 110.0], ["M9", 55.0, 114.0], ["M9", 55.0, 118.0],
  ["M9", 95.0, 102.0], ["M9", 95.0, 106.0], ["M9", 95.0, 110.0], ["M9", 95.0, 114.0], ["M9", 95.0, 118.0],
  ["M9", 135.0, 102.0], ["M9", 135.0, 106.0], ["M9", 135.0, 110.0], ["M9", 135.0, 114.0], ["M9", 135.0, 118.0],
  ["M9", 175.0, 102.0], ["M9", 175.0, 106.0], ["M9", 175.0, 110.0], ["M9", 175.0, 114.0], ["M9", 175.0, 118.0],
  ["M9", 215.0, 102.0], ["M9", 215.0, 106.0], ["M9", 215.0, 110.0], ["M9", 215.0, 114.0], ["M9", 215.0, 118.0],
  ["M9", 255.0, 102.0], ["M9", 255.0, 106.0], ["M9", 255.0, 110.0], ["M9", 255.0, 114.0], ["M9", 255.0, 118.0],
  ["M9", 295.0, 102.0], ["M9", 295.0, 106.0], ["M9", 295.0, 110.0], ["M9", 295.0, 114.0], ["M9", 295.0, 118.0],
  ["M9", 335.0, 102.0], ["M9", 335.0, 106.0], ["M9", 335.0, 110.0], ["M9", 335.0, 114.0], ["M9", 335.0, 118.0],
  ["M9", 375.0, 102.0], ["M9", 375.0, 106.0], ["M9", 375.0, 110.0], ["M9", 375.0, 114.0], ["M9", 375.0, 118.0],
  ["M9", 415.0, 102.0], ["M9", 415.0, 106.0], ["M9", 415.0, 110.0], ["M9", 415.0, 114.0], ["M9", 415.0, 118.0],
  ["M9", 455.0, 102.0], ["M9", 455.0, 106.0], ["M9", 455.0, 110.0], ["M9", 455.0, 114.0], ["M9", 455.0, 118.0],
  ["M9", 495.0, 102.0], ["M9", 495.0, 106.0], ["M9", 495.0, 110.0], ["M9", 495.0, 114.0], ["M9", 495.0, 118.0],
  ["M9", 535.0, 102.0], ["M9", 535.0, 106.0], ["M9", 535.0, 110.0], ["M9", 535.0, 114.0], ["M9", 535.0, 118.0],
  ["M9", 575.0, 102.0], ["M9", 575.0, 106.0], ["M9", 575.0, 110.0], ["M9", 575.0, 114.0], ["M9", 575.0, 118.0],
  ["M9", 615.0, 102.0], ["M9", 615.0, 106.0], ["M9", 615.0, 110.0], ["M9", 615.0, 114.0], ["M9", 615.0, 118.0],
  ["M9", 655.0, 102.0], ["M9", 655.0, 106.0], ["M9", 655.0, 110.0], ["M9", 655.0, 114.0], ["M9", 655.0, 118.0],
]
sources.VSS = [
  ["M9", 35.0, 2.0], ["M9", 35.0, 6.0], ["M9", 35.0, 10.0], ["M9", 35.0, 14.0], ["M9", 35.0, 18.0],
  ["M9", 75.0, 2.0], ["M9", 75.0, 6.0], ["M9", 75.0, 10.0], ["M9", 75.0, 14.0], ["M9", 75.0, 18.0],
  ["M9", 115.0, 2.0], ["M9", 115.0, 6.0], ["M9", 115.0, 10.0], ["M9", 115.0, 14.0], ["M9", 115.0, 18.0],
  ["M9", 155.0, 2.0], ["M9", 155.0, 6.0], ["M9", 155.0, 10.0], ["M9", 155.0, 14.0], ["M9", 155.0, 18.0],
  ["M9", 195.0, 2.0], ["M9", 195.0, 6.0], ["M9", 195.0, 10.0], ["M9", 195.0, 14.0], ["M9", 195.0, 18.0],
  ["M9", 235.0, 2.0], ["M9", 235.0, 6.0], ["M9", 235.0, 10.0], ["M9", 235.0, 14.0], ["M9", 235.0, 18.0],
  ["M9", 275.0, 2.0], ["M9", 275.0, 6.0], ["M9", 275.0, 10.0], ["M9", 275.0, 14.0], ["M9", 275.0, 18.0],
  ["M9", 315.0, 2.0], ["M9", 315.0, 6.0], ["M9", 315.0, 10.0], ["M9", 315.0, 14.0], ["M9", 315.0, 18.0],
  ["M9", 355.0, 2.0], ["M9", 355.0, 6.0], ["M9", 355.0, 10.0], ["M9", 355.0, 14.0], ["M9", 355.0, 18.0],
  ["M9", 395.0, 2.0], ["M9", 395.0, 6.0], ["M9", 395.0, 10.0], ["M9", 395.0, 14.0], ["M9", 395.0, 18.0],
  ["M9", 435.0, 2.0], ["M9", 435.0, 6.0], ["M9", 435.0, 10.0], ["M9", 435.0, 14.0], ["M9", 435.0, 18.0],
  ["M9", 475.0, 2.0], ["M9", 475.0, 6.0], ["M9", 475.0, 10.0], ["M9", 475.0, 14.0], ["M9", 475.0, 18.0],
  ["M9", 515.0, 2.0], ["M9", 515.0, 6.0], ["M9", 515.0, 10.0], ["M9", 515.0, 14.0], ["M9", 515.0, 18.0],
  ["M9", 555.0, 2.0], ["M9", 555.0, 6.0], ["M9", 555.0, 10.0], ["M9", 555.0, 14.0], ["M9", 555.0, 18.0],
  ["M9", 595.0, 2.0], ["M9", 595.0, 6.0], ["M9", 595.0, 10.0], ["M9", 595.0, 14.0], ["M9", 595.0, 18.0],
  ["M9", 635.0, 2.0], ["M9", 635.0, 6.0], ["M9", 635.0, 10.0], ["M9", 635.0, 14.0], ["M9", 635.0, 18.0],
  ["M9", 675.0, 2.0], ["M9", 675.0, 6.0], ["M9", 675.0, 10.0], ["M9", 675.0, 14.0], ["M9", 675.0, 18.0],
  ["M9", 35.0, 42.0], ["M9", 35.0, 46.0], ["M9", 35.0, 50.0], ["M9", 35.0, 54.0], ["M9", 35.0, 58.0],
  ["M9", 75.0, 42.0], ["M9", 75.0, 46.0], ["M9", 75.0, 50.0], ["M9", 75.0, 54.0], ["M9", 75.0, 58.0],
  ["M9", 115.0, 42.0], ["M9", 115.0, 46.0], ["M9", 115.0, 50.0], ["M9", 115.0, 54.0], ["M9", 115.0, 58.0],
  ["M9", 155.0, 42.0], ["M9", 155.0, 46.0], ["M9", 155.0, 50.0], ["M9", 155.0, 54.0], ["M9", 155.0, 58.0],
  ["M9", 195.0, 42.0], ["M9", 195.0, 46.0], ["M9", 195.0, 50.0], ["M9", 195.0, 54.0], ["M9", 195.0, 58.0],
  ["M9", 235.0, 42.0], ["M9", 235.0, 46.0], ["M9", 235.0, 50.0], ["M9", 235.0, 54.0], ["M9", 235.0, 58.0],
  ["M9", 275.0, 42.0], ["M9", 275.0, 46.0], ["M9", 275.0, 50.0], ["M9", 275.0, 54.0], ["M9", 275.0, 58.0],
  ["M9", 315.0, 42.0], ["M9", 315.0, 46.0], ["M9", 315.0, 50.0], ["M9", 315.0, 54.0], ["M9", 315.0, 58.0],
  ["M9", 355.0, 42.0], ["M9", 355.0, 46.0], ["M9", 355.0, 50.0], ["M9", 355.0, 54.0], ["M9", 355.0, 58.0],
  ["M9", 395.0, 42.0], ["M9", 395.0, 46.0], ["M9", 395.0, 50.0], ["M9", 395.0, 54.0], ["M9", 395.0, 58.0],
  ["M9", 435.0, 42.0], ["M9", 435.0, 46.0], ["M9", 435.0, 50.0], ["M9", 435.0, 54.0], ["M9", 435.0, 58.0],
  ["M9", 475.0, 42.0], ["M9", 475.0, 46.0], ["M9", 475.0, 50.0], ["M9", 475.0, 54.0], ["M9", 475.0, 58.0],
  ["M9", 515.0, 42.0], ["M9", 515.0, 46.0], ["M9", 515.0, 50.0], ["M9", 515.0, 54.0], ["M9", 515.0, 58.0],
  ["M9", 555.0, 42.0], ["M9", 555.0, 46.0], ["M9", 555.0, 50.0], ["M9", 555.0, 54.0], ["M9", 555.0, 58.0],
  ["M9", 595.0, 42.0], ["M9", 595.0, 46.0], ["M9", 595.0, 50.0], ["M9", 595.0, 54.0], ["M9", 595.0, 58.0],
  ["M9", 635.0, 42.0], ["M9", 635.0, 46.0], ["M9", 635.0, 50.0], ["M9", 635.0, 54.0], ["M9", 635.0, 58.0],
  ["M9", 675.0, 42.0], ["M9", 675.0, 46.0], ["M9", 675.0, 50.0], ["M9", 675.0, 54.0], ["M9", 675.0, 58.0],
  ["M9", 35.0, 82.0], ["M9", 35.0, 86.0], ["M9", 35.0, 90.0], ["M9", 35.0, 94.0], ["M9", 35.0, 98.0],
  ["M9", 75.0, 82.0], ["M9", 75.0, 86.0], ["M9", 75.0, 90.0], ["M9", 75.0, 94.0], ["M9", 75.0, 98.0],
  ["M9", 115.0, 82.0], ["M9", 115.0, 86.0], ["M9", 115.0, 90.0], ["M9", 115.0, 94.0], ["M9", 115.0, 98.0],
  ["M9", 155.0, 82.0], ["M9", 155.0, 86.0], ["M9", 155.0, 90.0], ["M9", 155.0, 94.0], ["M9", 155.0, 98.0],
  ["M9", 195.0, 82.0], ["M9", 195.0, 86.0], ["M9", 195.0, 90.0], ["M9", 195.0, 94.0], ["M9", 195.0, 98.0],
  ["M9", 235.0, 82.0], ["M9", 235.0, 86.0], ["M9", 235.0, 90.0], ["M9", 235.0, 94.0], ["M9", 235.0, 98.0],
  ["M9", 275.0, 82.0], ["M9", 275.0, 86.0], ["M9", 275.0, 90.0], ["M9", 275.0, 94.0], ["M9", 275.0, 98.0],
  ["M9", 315.0, 82.0], ["M9", 315.0, 86.0], ["M9", 315.0, 90.0], ["M9", 315.0, 94.0], ["M9", 315.0, 98.0],
  ["M9", 355.0, 82.0], ["M9", 355.0, 86.0], ["M9", 355.0, 90.0], ["M9", 355.0, 94.0], ["M9", 355.0, 98.0],
  ["M9", 395.0, 82.0], ["M9", 395.0, 86.0], ["M9", 395.0, 90.0], ["M9", 395.0, 94.0], ["M9", 395.0, 98.0],
  ["M9", 435.0, 82.0], ["M9", 435.0, 86.0], ["M9", 435.0, 90.0], ["M9", 435.0, 94.0], ["M9", 435.0, 98.0],
  ["M9", 475.0, 82.0], ["M9", 475.0, 86.0], ["M9", 475.0, 90.0], ["M9", 475.0, 94.0], ["M9", 475.0, 98.0],
  ["M9", 515.0, 82.0], ["M9", 515.0, 86.0], ["M9", 515.0, 90.0], ["M9", 515.0, 94.0], ["M9", 515.0, 98.0],
  ["M9", 555.0, 82.0], ["M9", 555.0, 86.0], ["M9", 555.0, 90.0], ["M9", 555.0, 94.0], ["M9", 555.0, 98.0],
  ["M9", 595.0, 82.0], ["M9", 595.0, 86.0], ["M9", 595.0, 90.0], ["M9", 595.0, 94.0], ["M9", 595.0, 98.0],
  ["M9", 635.0, 82.0], ["M9", 635.0, 86.0], ["M9", 635.0, 90.0], ["M9", 635.0, 94.0], ["M9", 635.0, 98.0],
  ["M9", 675.0, 82.0], ["M9", 675.0, 86.0], ["M9", 675.0, 90.0], ["M9", 675.0, 94.0], ["M9", 675.0, 98.0],
  ["M9", 35.0, 122.0], ["M9", 35.0, 126.0], ["M9", 35.0, 130.0], ["M9", 35.0, 134.0], ["M9", 35.0, 138.0],
  ["M9", 75.0, 122.0], ["M9", 75.0, 126.0], ["M9", 75.0, 130.0], ["M9", 75.0, 134.0], ["M9", 75.0, 138.0],
  ["M9", 115.0, 122.0], ["M9", 115.0, 126.0], ["M9", 115.0, 130.0], ["M9", 115.0, 134.0], ["M9", 115.0, 138.0],
  ["M9", 155.0, 122.0], ["M9", 155.0, 126.0], ["M9", 155.0, 130.0], ["M9", 155.0, 134.0], ["M9", 155.0, 138.0],
  ["M9", 195.0, 122.0], ["M9", 195.0, 126.0], ["M9", 195.0, 130.0], ["M9", 195.0, 134.0], ["M9", 195.0, 138.0],
  ["M9", 235.0, 122.0], ["M9", 235.0, 126.0], ["M9", 235.0, 130.0], ["M9", 235.0, 134.0], ["M9", 235.0, 138.0],
  ["M9", 275.0, 122.0], ["M9", 275.0, 126.0], ["M9", 275.0, 130.0], ["M9", 275.0, 134.0], ["M9", 275.0, 138.0],
  ["M9", 315.0, 122.0], ["M9", 315.0, 126.0], ["M9", 315.0, 130.0], ["M9", 315.0, 134.0], ["M9", 315.0, 138.0],
  ["M9", 355.0, 122.0], ["M9", 355.0, 126.0], ["M9", 355.0, 130.0], ["M9", 355.0, 134.0], ["M9", 355.0, 138.0],
  ["M9", 395.0, 122.0], ["M9", 395.0, 126.0], ["M9", 395.0, 130.0], ["M9", 395.0, 134.0], ["M9", 395.0, 138.0],
  ["M9", 435.0, 122.0], ["M9", 435.0, 126.0], ["M9", 435.0, 130.0], ["M9", 435.0, 134.0], ["M9", 435.0, 138.0],
  ["M9", 475.0, 122.0], ["M9", 475.0, 126.0], ["M9", 475.0, 130.0], ["M9", 475.0, 134.0], ["M9", 475.0, 138.0],
  ["M9", 515.0, 122.0], ["M9", 515.0, 126.0], ["M9", 515.0, 130.0], ["M9", 515.0, 134.0], ["M9", 515.0, 138.0],
  ["M9", 555.0, 122.0], ["M9", 555.0, 126.0], ["M9", 555.0, 130.0], ["M9", 555.0, 134.0], ["M9", 555.0, 138.0],
  ["M9", 595.0, 122.0], ["M9", 595.0, 126.0], ["M9", 595.0, 130.0], ["M9", 595.0, 134.0], ["M9", 595.0, 138.0],
  ["M9", 635.0, 122.0], ["M9", 635.0, 126.0], ["M9", 635.0, 130.0], ["M9", 635.0, 134.0], ["M9", 635.0, 138.0],
  ["M9", 675.0, 122.0], ["M9", 675.0, 126.0], ["M9", 675.0, 130.0], ["M9", 675.0, 134.0], ["M9", 675.0, 138.0],
]
