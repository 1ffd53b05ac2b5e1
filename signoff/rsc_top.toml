# ==============================================================================
# rsc_top.toml : sign-off configuration of the top
# ==============================================================================
include = "signoff/rsc_top.limits.toml"
design  = "design.json"

[files]
synth = "build/rsc_top/synth.v"
odb   = "build/rsc_top/final.odb"
gds   = "build/rsc_top/final.gds"

[[mode]]
name = "func"
sdc  = ["flow/constraints/rsc_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/rsc_top.sdc"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "rsc_slice"
lef  = "build/rsc_slice/rsc_slice.lef"
gds  = "build/rsc_slice/final.gds"
lib  = { slow = "build/rsc_slice/rsc_slice_slow.lib", fast = "build/rsc_slice/rsc_slice_fast.lib", typical = "build/rsc_slice/rsc_slice_typical.lib" }

# Test ports carry nothing at speed in function; they keep the shift share of
# the cycle there, so that every port has a budget against the clock.
[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0, 30]
output_pct = [0, 30]

# irq_tdata carries the queue in bits 0 to 9 and the two causes in bits 10
# and 11; the bits above are zero (interface specification, port list).
[[allow]]
what   = "constant_output"
names  = ["irq_tdata[12]", "irq_tdata[13]", "irq_tdata[14]", "irq_tdata[15]"]
reason = "irq_tdata bits 12 to 15 are zero by the interface specification"

# The top masks off the slice output bits that no field uses, so these port
# bits have no driver but a tie cell: a slot's way is below four, a line
# address is a multiple of 64, and descriptor kinds and answer status are
# below four.
[[allow]]
what   = "constant_output"
names  = ["tx_tuser[4]", "tx_tuser[25]", "tx_tuser[26]", "tx_tuser[27]", "tx_tuser[28]", "tx_tuser[29]", "tx_tuser[30]"]
reason = "tx_tuser bit 4 (way bit 2 of the slot at four ways) and bits 25 to 30 (line address below 64) are zero by the interface specification, section 1.3"

[[allow]]
what   = "constant_output"
names  = ["desc_tdata[2]", "desc_tdata[3]", "desc_tdata[7]"]
reason = "desc_tdata bits 2 and 3 (kinds 1 to 3) and bit 7 (unused in flush and single descriptors, answer status 0 to 2) are zero by the interface specification, sections 4.1 and 5.3"

# The slices' scan inputs are driven by the top's chains, which synthesis
# does not have. In function the slice reads them only through its scan muxes
# with scan_en low, so they are held for the comparison; the scan shift
# simulation covers the chains through them.
[[inserted]]
hold   = { scan_en = 0, test_mode = 0, "u_slice*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after synthesis, and at the top they drive the slices' scan inputs"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "tb_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each taken by a two-flop synchroniser in its own domain"


[[crossing]]
scheme = "synchroniser"
from   = ["u_timebase.toggle"]
reason = "the microsecond toggle of tb_clk, taken into clk by a two-flop synchroniser"
