# ----------------------------------------------------------------------------
# smg_b1.toml  Sign-off configuration of revision B1
# ----------------------------------------------------------------------------
include  = "signoff/smg.limits.toml"
name     = "smg-b1"
design   = "design_b1.json"
patience = 4

# axi_clk is divided from the core source outside the block, in phase with
# every second core_clk edge, so paths between the two are timed by STA.
related_clocks = [["core_clk", "axi_clk"]]

# B1 is the flow variant BASE_b1 that 'make b1 B1_BASE=BASE' makes:
# signoff run signoff/smg_b1.toml -D base=BASE -D variant=BASE_b1
[vars]
base    = "p13e"
variant = "p13e_b1"

# The netlist of the patched RTL (make b1-synth) stands for B1's synthesis.
[files]
synth = "build/b1eco/flow/results/sky130hd/smg/b1synth/1_2_yosys.v"
odb   = "build/flow/results/sky130hd/smg/$variant/6_final.odb"
gds   = "build/flow/results/sky130hd/smg/$variant/6_final.gds"

# ----------------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------------
[frozen]
start  = "build/flow/results/sky130hd/smg/$base/6_final.odb"
keep   = ["placement", "base_layers", "pins", "pin_order", "outline"]
reason = "B1 rewires spare cells of the routed base and changes no layer below mcon (Pamba-SMG Specification, section 11.2)"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/smg_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/smg_shift.sdc"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/kit/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/kit/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# ----------------------------------------------------------------------------
# Clocks and crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "axi_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, asserted at once and released through a two-flop synchronizer in each domain"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "axi_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so in shift mode the reset pins reach the flops straight from the port"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp", "s_axi_rresp"]
reason = "every access is answered OKAY (Pamba-SMG Interface Specification, sections 1 and 6.1)"

[[allow]]
what   = "unread_input"
names  = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers are 32-bit words, and address bits [1:0] are ignored (Pamba-SMG Interface Specification, section 6.1)"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Power and IR drop
# ----------------------------------------------------------------------------
# The sources are those of the base (signoff/smg.toml), since B1 leaves the
# grid as it is.
[power]
mode     = "func"
workload = "test=workload,seed=1"
sources.VDD = [["met5", 1.0, 145.88], ["met5", 3006.785, 145.88], ["met5", 1.0, 325.88], ["met5", 3006.785, 325.88], ["met5", 1.0, 505.88], ["met5", 3006.785, 505.88], ["met5", 1.0, 685.88], ["met5", 3006.785, 685.88], ["met5", 1.0, 865.88], ["met5", 3006.785, 865.88], ["met5", 1.0, 1045.88], ["met5", 3006.785, 1045.88], ["met5", 1.0, 1225.88], ["met5", 3006.785, 1225.88], ["met5", 1.0, 1405.88], ["met5", 3006.785, 1405.88], ["met5", 1.0, 1585.88], ["met5", 3006.785, 1585.88], ["met5", 1.0, 1765.88], ["met5", 3006.785, 1765.88], ["met5", 1.0, 1945.88], ["met5", 3006.785, 1945.88], ["met5", 1.0, 2125.88]]
sources.VSS = [["met5", 1.0, 55.88], ["met5", 3006.785, 55.88], ["met5", 1.0, 235.88], ["met5", 3006.785, 235.88], ["met5", 1.0, 415.88], ["met5", 3006.785, 415.88], ["met5", 1.0, 595.88], ["met5", 3006.785, 595.88], ["met5", 1.0, 775.88], ["met5", 3006.785, 775.88], ["met5", 1.0, 955.88], ["met5", 3006.785, 955.88], ["met5", 1.0, 1135.88], ["met5", 3006.785, 1135.88], ["met5", 1.0, 1315.88], ["met5", 3006.785, 1315.88], ["met5", 1.0, 1495.88], ["met5", 3006.785, 1495.88], ["met5", 1.0, 1675.88], ["met5", 3006.785, 1675.88], ["met5", 1.0, 1855.88], ["met5", 3006.785, 1855.88], ["met5", 1.0, 2035.88]]
