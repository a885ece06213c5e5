# Vireo-RPU implementation shared by both sizes: scan, reset and memories
# Included by the base's two grades and by the 512-point derivative.

# Scan, inserted by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Flops are swapped for scan flops after the floorplan and stitched into eight chains after global placement, so the synthesized netlist has plain flops and scan_out tied low. In operation scan_en is 0 and every flop loads its functional input."

# Reset in operation
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and reaches only the three-stage synchronizer in u_reset_sync, whose last stage drives the internal reset."

# Reset in scan shift
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "With scan_mode high the internal reset is taken from rst_n directly, past the synchronizer, so that capture does not reset the block. The tester holds rst_n high through shift and capture, so it never changes near a clock edge."

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# Transition limit at the slow corner, as both modes' constraints set it (specification, Transition limit)
[timing]
max_slew_ns = 0.7
