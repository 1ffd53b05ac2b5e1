# ==============================================================================
# rsc_slice.toml : sign-off configuration of the slice
# ==============================================================================
include = "signoff/rsc_slice.limits.toml"
design  = "designs/rsc_slice.json"

[files]
synth = "build/rsc_slice/synth.v"
odb   = "build/rsc_slice/final.odb"
gds   = "build/rsc_slice/final.gds"

[[mode]]
name = "func"
sdc  = ["flow/constraints/rsc_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/rsc_slice.sdc"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# The top's moderation banks, for the bench, which runs the slice where it
# stands in the top
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# Output bits that the slice drives from a tie cell. Every one is a field
# bit that the slice's own values never set (interface specification):
# the descriptor kind's upper two bits (kinds 1 to 3), the spare bit after
# the cause, the third way bit of the slot (WAYS = 4), the slot's slice
# bits (the merge fills them), the spare bit after the queue and the ten
# spare bits after the segment count; in tx_user the slot's third way bit
# and slice bits, and the low six bits of the buffer address, since a beat
# starts on a 64-byte boundary.
[[allow]]
what   = "constant_output"
names  = ["desc_data[2]", "desc_data[3]", "desc_data[7]", "desc_data[10]", "desc_data[19]",
          "desc_data[20]", "desc_data[31]", "desc_data[54]", "desc_data[55]", "desc_data[56]",
          "desc_data[57]", "desc_data[58]", "desc_data[59]", "desc_data[60]", "desc_data[61]",
          "desc_data[62]", "desc_data[63]", "tx_user[4]", "tx_user[13]", "tx_user[14]",
          "tx_user[25]", "tx_user[26]", "tx_user[27]", "tx_user[28]", "tx_user[29]", "tx_user[30]"]
reason = "field bits that the slice never sets: spare bits, the third way bit at WAYS 4, the slice bits that the merge fills, and buffer-address bits below the 64-byte beat"

# Input bits that no logic of the slice reads: hash bits 0 and 1 choose
# the slice at the top, hash bits 26 to 31 are above the set index and tag,
# the ACK flag is left out of the coalescing decision, lane 0's keep bit is
# always set (tkeep is contiguous from lane 0, interface specification), and
# the scanner reads time_us through bit 14 only.
[[allow]]
what   = "unread_input"
names  = ["in_info[2]", "in_info[3]", "in_info[28]", "in_info[29]", "in_info[30]", "in_info[31]",
          "in_info[32]", "in_info[33]", "in_info[112]", "in_keep[0]", "time_us[15]"]
reason = "bits that the slice does not use: slice-select and spare hash bits, the ACK flag, lane 0's keep bit (always set) and the top bit of the microsecond time"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after synthesis"

# Port budgets of the slice: each port is registered in the slice and again
# at the top, so the cycle is split evenly at the pin. Inputs keep 80 ps of
# their launching top register's delay for hold, which the top's hold repair
# and the flat timing hold it to.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.080, 0.4715]
output_ns = [0.0, 0.4715]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [1, 30]
output_pct = [0, 30]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
