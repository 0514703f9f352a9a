# Markdale-LFC partition sign-off
include = "signoff/lfc_partition.limits.toml"
design = "designs/lfc_partition.json"

# Flow results
[files]
synth = "build/lfc_partition/results/ihp-sg13g2/lfc_partition/base/1_2_yosys.v"
odb = "build/lfc_partition/results/ihp-sg13g2/lfc_partition/base/6_final.odb"
gds = "build/lfc_partition/results/ihp-sg13g2/lfc_partition/base/6_final.gds"

# Previous revolution banks. The SRAM models wrap the kit's core models and can stick a read
# bit, which the BIST pattern runs below ask for.
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["tb/cells/kit_sram_models.sv"]

# SRAMs of the top, which the bench simulates around the partition
[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"
model = ["tb/cells/kit_sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/cells/kit_sram_models.sv"]

# The BIST pattern replayed around the partition on a clean block and with a read bit stuck in
# a bank of partition 0 and of partition 2, where it must fail on exactly that bank's fail bit.
# These runs count for coverage and mutants only.
[[extra_bench]]
top = "lfc_tb_bist"
files = ["rtl/jtag_tap.sv", "rtl/lfc_clock_gate.sv", "rtl/lfc_sram_1p1024x16.sv", "rtl/lfc_sram_2p512x32.sv",
         "rtl/lfc_top.sv", "rtl/mbist_controller.sv", "rtl/motion_unit.sv", "rtl/output_fifo.sv",
         "rtl/scan_clock_control.sv", "rtl/stream_merger.sv", "tb/lfc_tb_tap.sv", "tb/lfc_tb_idle_top.sv",
         "tb/lfc_tb_bist.sv"]
plusargs = [
  "+pattern=tests/cases/mbist.svf",
  "+stuck_sram=u_part0,u_bank3 +stuck_bit=12 +stuck_value=0 +fail=00008",
  "+stuck_sram=u_part2,u_bank1 +stuck_bit=37 +stuck_value=1 +fail=00200",
]

# Modes, functional first
[[mode]]
name = "func"
sdc = ["constraints/lfc_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lfc_partition/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/lfc_partition/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/lfc_partition/mbist.sdc"]

# Scan
[[inserted]]
hold = { test_mode = 0, scan_en = 0, scan_in = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops at the floorplan and the chains are stitched after global placement, so the RTL ties scan_out low"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "block reset ports, asserted at any time and released through lfc_reset_sync in the core and ring domains"

# Partition number
[[crossing]]
scheme = "static"
from = ["part_id"]
reason = "tied at the top to the partition's number, so it never changes; the ring node decodes its address from it"

# Ring to core
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.ctrl_bit"]
reason = "the control bit is a level written over the ring and read in the core domain"

# Core to ring
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.status_core"]
reason = "status bits are independent levels registered in the core domain and read over the ring; a core reset clears them at once, and the node reads them as 0 while its ring_clk copy of the core reset view is set"

# Port budgets. The motion request ready passes logic inside the partition before its
# registers, so it has half the cycle on each side.
[[timing.port]]
name = "mot_req_ready"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 4.854]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "mot_req_ready"
modes = ["shift"]
input_ns = [0.0, 19.416]
driver = "sg13g2_buf_2"
load_ff = 20

# Every other port is registered inside the partition, which keeps a quarter of the cycle at
# its pins and leaves three quarters to the wire and the top's own registers.
[[timing.port]]
name = ["pix_*", "code_*", "mot_*", "mbist_*", "rst_n", "scan_in*", "scan_out*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 7.281]
output_ns = [0.0, 7.281]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["pix_*", "code_*", "mot_*", "mbist_*", "rst_n", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 29.124]
output_ns = [0.0, 29.124]
driver = "sg13g2_buf_2"
load_ff = 20

# Ring ports, on ring_clk in operation and on the partition's clock pin in the test modes
[[timing.port]]
name = ["ring_in_*", "ring_out_*", "ring_rst_n"]
modes = ["func", "mbist"]
input_ns = [0.0, 37.5]
output_ns = [0.0, 37.5]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["ring_in_*", "ring_out_*", "ring_rst_n"]
modes = ["capture"]
input_ns = [0.0, 7.281]
output_ns = [0.0, 7.281]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["ring_in_*", "ring_out_*", "ring_rst_n"]
modes = ["shift"]
input_ns = [0.0, 29.124]
output_ns = [0.0, 29.124]
driver = "sg13g2_buf_2"
load_ff = 20

# Partition number, tied at the top
[[timing.port]]
name = "part_id*"
input_ns = [0.0, 1.0]
driver = "sg13g2_buf_2"

# Test controls, which change only between modes, and the clocks
[[timing.port]]
name = ["test_mode", "scan_en"]
input_ns = [0.0, 0.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = ["clk", "ring_clk"]
driver = "sg13g2_buf_2"

# Project faults
[[fault]]
patch = "tests/faults/slow_lanes.patch"
fails = "bench"
