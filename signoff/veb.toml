include = "signoff/veb.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/veb/1_synth.v"
odb = "build/veb/6_final.odb"
gds = "build/veb/6_final.gds"

# hand-off abstracts: the committed ones equal those that 'make views' has just built
[[rebuilt]]
committed = "views/veb.lef"
built = "build/veb/views/veb.lef"

[[rebuilt]]
committed = "views/veb_*.lib"
built = "build/veb/views/veb_*.lib"

[[mode]]
name = "func"
sdc = ["constraints/veb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/veb_shift.sdc"]

# port drivers and loads, and the ports that the specification gives no budget
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = ["hresetn", "scan_in[7]"]
modes = ["func"]
input_ns = [0.0, 1.25]

[[timing.port]]
name = ["scan_out[7]"]
modes = ["func"]
output_ns = [0.0, 1.25]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.42]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.42]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.336]
output_ns = [0.0, 0.336]

# macro models: the kit ships a stub for the 128x64 SRAM and wrong ports for the register file
[[macro]]
name = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["model/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["model/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location after synthesis"

# inputs and outputs that the specification leaves without function
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]"]
reason = "the AHB slave ignores hburst and hprot, and treats NONSEQ like SEQ and BUSY like IDLE, so only htrans[1] is read"

[[allow]]
what = "unread_input"
names = ["rx_hdr_data[48]", "rx_hdr_data[49]", "rx_hdr_data[50]", "rx_hdr_data[51]",
  "rx_hdr_data[52]", "rx_hdr_data[53]", "rx_hdr_data[54]", "rx_hdr_data[55]", "rx_hdr_data[56]",
  "rx_hdr_data[57]", "rx_hdr_data[58]", "rx_hdr_data[59]", "rx_hdr_data[60]", "rx_hdr_data[61]",
  "rx_hdr_data[62]", "rx_hdr_data[63]", "rx_hdr_data[64]", "rx_hdr_data[65]", "rx_hdr_data[66]",
  "rx_hdr_data[67]", "rx_hdr_data[68]", "rx_hdr_data[69]", "rx_hdr_data[70]", "rx_hdr_data[71]",
  "rx_hdr_data[72]", "rx_hdr_data[73]", "rx_hdr_data[74]", "rx_hdr_data[75]", "rx_hdr_data[76]",
  "rx_hdr_data[77]", "rx_hdr_data[78]", "rx_hdr_data[79]", "rx_hdr_data[80]", "rx_hdr_data[81]",
  "rx_hdr_data[82]", "rx_hdr_data[83]", "rx_hdr_data[84]", "rx_hdr_data[85]", "rx_hdr_data[86]",
  "rx_hdr_data[87]", "rx_hdr_data[88]", "rx_hdr_data[89]", "rx_hdr_data[90]", "rx_hdr_data[91]",
  "rx_hdr_data[92]", "rx_hdr_data[93]", "rx_hdr_data[94]", "rx_hdr_data[95]", "rx_hdr_data[109]",
  "rx_hdr_data[110]", "rx_hdr_data[111]", "rx_hdr_data[112]", "rx_hdr_data[113]",
  "rx_hdr_data[114]", "rx_hdr_data[115]"]
reason = "the receive link uses neither the source MAC nor the source function: receive headers neither learn nor pass the anti-spoof check"

[[allow]]
what = "unread_input"
names = ["tx_hdr_data[132]", "tx_hdr_data[133]", "tx_hdr_data[134]", "tx_hdr_data[135]",
  "tx_hdr_data[136]", "tx_hdr_data[137]", "tx_hdr_data[138]", "tx_hdr_data[139]",
  "tx_hdr_data[140]", "tx_hdr_data[141]", "tx_hdr_data[142]", "tx_hdr_data[143]",
  "tx_hdr_data[144]", "tx_hdr_data[145]", "tx_hdr_data[146]", "tx_hdr_data[147]",
  "tx_hdr_data[148]", "tx_hdr_data[149]", "tx_hdr_data[150]", "tx_hdr_data[151]",
  "tx_hdr_data[152]", "tx_hdr_data[153]", "tx_hdr_data[154]", "tx_hdr_data[155]",
  "tx_hdr_data[156]", "tx_hdr_data[157]", "tx_hdr_data[158]", "tx_hdr_data[159]",
  "rx_hdr_data[132]", "rx_hdr_data[133]", "rx_hdr_data[134]", "rx_hdr_data[135]",
  "rx_hdr_data[136]", "rx_hdr_data[137]", "rx_hdr_data[138]", "rx_hdr_data[139]",
  "rx_hdr_data[140]", "rx_hdr_data[141]", "rx_hdr_data[142]", "rx_hdr_data[143]",
  "rx_hdr_data[144]", "rx_hdr_data[145]", "rx_hdr_data[146]", "rx_hdr_data[147]",
  "rx_hdr_data[148]", "rx_hdr_data[149]", "rx_hdr_data[150]", "rx_hdr_data[151]",
  "rx_hdr_data[152]", "rx_hdr_data[153]", "rx_hdr_data[154]", "rx_hdr_data[155]",
  "rx_hdr_data[156]", "rx_hdr_data[157]", "rx_hdr_data[158]", "rx_hdr_data[159]"]
reason = "bits 159 to 132 of both header formats are reserved and ignored"

[[allow]]
what = "constant_output"
names = ["tx_dec_data[27]", "tx_dec_data[28]", "tx_dec_data[29]", "tx_dec_data[30]",
  "tx_dec_data[31]", "rx_dec_data[27]", "rx_dec_data[28]", "rx_dec_data[29]", "rx_dec_data[30]",
  "rx_dec_data[31]"]
reason = "reason codes fit in decision bits 26 to 25, so bits 28 and 27 are always 0, and bits 31 to 29 are 0 by the decision format"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, sampled by the core reset synchronizer"

[[crossing]]
scheme = "other"
from = ["hresetn"]
modes = ["func"]
reason = "the fabric reset falls at any time and only one register, the slave's reset sample on hclk, takes it; every other fabric register follows that sample after it has had a full hclk cycle to settle, so a fall near an edge resets the whole slave or none of it. The release comes on an hclk edge and is timed as an hclk input with the 1.25 ns budget of the specification"

# AHB handshake between the fabric and core clocks
[[crossing]]
scheme = "synchroniser"
from = ["hs_req", "hs_ack", "fabric_reset_req", "fabric_reset_done"]
modes = ["func"]
reason = "request and acknowledge levels of the four-phase register handshake and of the core end's reset handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["core_ready"]
modes = ["func"]
reason = "core-out-of-reset level, synchronized into the fabric clock"

[[crossing]]
scheme = "qualified"
from = ["hs_addr", "hs_write", "hs_wdata"]
modes = ["func"]
reason = "loaded only at the edge that raises the request and held until the next request; the core loads them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["hs_rdata", "hs_error"]
modes = ["func"]
reason = "held from the acknowledge edge until the next request; the slave loads them on the synchronized acknowledge"

# Planted faults. Each patch in tests/faults/ breaks one of the design's main hazards in the RTL,
# and the bench must catch it.
[[fault]]
name = "pending_bypass_removed"
patch = "tests/faults/pending_bypass_removed.patch"
fails = "bench"

[[fault]]
name = "row_copy_not_cleared"
patch = "tests/faults/row_copy_not_cleared.patch"
fails = "bench"

[[fault]]
name = "ready_not_cleared_at_reset"
patch = "tests/faults/ready_not_cleared_at_reset.patch"
fails = "bench"

[[fault]]
name = "reservation_returned_late"
patch = "tests/faults/reservation_returned_late.patch"
fails = "bench"

[[fault]]
name = "snapshot_over_two_cycles"
patch = "tests/faults/snapshot_over_two_cycles.patch"
fails = "bench"

# Bad inputs of the project's own checks of the synthesized netlist (scripts/checks.mk), planted
# in the copy's build: the check passes on the built netlist and must fail on the bad one. -o
# keeps make from synthesizing again over the planted netlist.
[[fault]]
name = "xcheck_cut_reset"
build = "sed -i -f tests/cases/xcheck_cut_reset.sed build/veb/1_synth.v"
command = "make -o build/veb/1_synth.v check-xcheck"
says = "samples after the init window"
needs = ["build/veb/1_synth.v"]

[[fault]]
name = "slvt_heavy"
build = "cp tests/cases/slvt_heavy.v build/veb/1_synth.v"
command = "make -o build/veb/1_synth.v check-slvt"
says = "66.7% SLVT"
needs = ["build/veb/1_synth.v"]
