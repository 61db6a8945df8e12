# ==============================================================================
# append_reorder.toml  Sign-off configuration of the reorderer block
# ==============================================================================
include = "signoff/append_reorder.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/append_reorder/1_synth.v"
odb   = "build/append_reorder/8_final.odb"
gds   = "build/append_reorder/8_final.gds"

# ------------------------------------------------------------------------------
# Restricted libraries by corner (made by scripts/restricted_libs.tcl)
# ------------------------------------------------------------------------------
[[corner]]
name = "SS"
lib  = [
  "build/lib/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib",
  "build/lib/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib",
  "build/lib/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib",
  "build/lib/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib",
  "build/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
  "build/lib/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib",
  "build/lib/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib",
  "build/lib/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib",
  "build/lib/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib",
  "build/lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
  "build/lib/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib",
  "build/lib/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib",
  "build/lib/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib",
  "build/lib/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib",
]

[[corner]]
name = "TT"
lib  = [
  "build/lib/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib",
  "build/lib/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib",
  "build/lib/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib",
  "build/lib/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib",
  "build/lib/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib",
  "build/lib/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib",
  "build/lib/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib",
  "build/lib/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib",
  "build/lib/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib",
  "build/lib/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
  "build/lib/asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib",
  "build/lib/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib",
  "build/lib/asap7sc7p5t_OA_SLVT_TT_nldm_211120.lib",
  "build/lib/asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib",
]

[[corner]]
name = "FF"
lib  = [
  "build/lib/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib",
  "build/lib/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib",
  "build/lib/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib",
  "build/lib/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib",
  "build/lib/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib",
  "build/lib/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib",
  "build/lib/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib",
  "build/lib/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib",
  "build/lib/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib",
  "build/lib/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib",
  "build/lib/asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib",
  "build/lib/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib",
  "build/lib/asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib",
  "build/lib/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib",
]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan with each SI on its own QN, and chains are stitched after placement; the RTL ties scan_out low"

# ------------------------------------------------------------------------------
# Port budgets in the other mode
# ------------------------------------------------------------------------------
# Every port keeps a delay in both modes, so that nothing is unconstrained.
# The functional ports take their functional budgets in shift mode, and the
# scan ports the command interface's budget in functional mode.
[[timing.port]]
name      = "cmd_*"
modes     = ["shift"]
input_ns  = [0.0, 0.53]
output_ns = [0.0, 0.53]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "hreq_*"
modes     = ["shift"]
input_ns  = [0.0, 0.53]
output_ns = [0.0, 0.53]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "din_*"
modes     = ["shift"]
input_ns  = [0.0, 0.47]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "cpl_*"
modes     = ["shift"]
input_ns  = [0.0, 0.59]
output_ns = [0.0, 0.59]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "dout_*"
modes     = ["shift"]
input_ns  = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "xlat_*"
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.53]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.53]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["hreq_data[0]", "hreq_data[1]", "hreq_data[2]", "hreq_data[3]", "hreq_data[4]"]
reason = "host read addresses are multiples of 32 bytes (interface specification, Host read requests)"

[[allow]]
what   = "constant_output"
names  = ["hreq_data[64]", "hreq_data[65]", "hreq_data[66]", "hreq_data[67]", "hreq_data[68]",
          "hreq_data[69]", "hreq_data[70]", "hreq_data[71]", "hreq_data[72]", "hreq_data[73]",
          "hreq_data[74]", "hreq_data[75]", "hreq_data[76]", "hreq_data[77]", "hreq_data[78]",
          "hreq_data[79]", "hreq_data[80]", "hreq_data[81]", "hreq_data[82]", "hreq_data[83]"]
reason = "bits 83:64 of a host read request are zero by the interface specification"

[[allow]]
what   = "constant_output"
names  = ["hreq_data[94]"]
reason = "tag bit 6 is zero: data tags are 0 to 63 and descriptor tags 128 plus a walker index below 24"

[[allow]]
what   = "constant_output"
names  = ["xlat_req_id[4]"]
reason = "the translation ID is the walker index, below 16 at WALKERS = 10"

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_xlat.u_request_fifo.g_pointer_sync[*].u_read_to_write.data_in",
          "u_xlat.u_request_fifo.g_pointer_sync[*].u_write_to_read.data_in",
          "u_xlat.u_response_fifo.g_pointer_sync[*].u_read_to_write.data_in",
          "u_xlat.u_response_fifo.g_pointer_sync[*].u_write_to_read.data_in"]
reason = "Gray-coded FIFO pointers, registered in their own domain and taken through two flops"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n"]
to     = ["u_core_rst_sync.meta"]
reason = "asynchronous reset input into its two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["trans_rst_n"]
to     = ["u_trans_rst_sync.meta"]
reason = "asynchronous reset input into its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["core_rst_sync_n", "trans_rst_sync_n"]
reason = "each domain's synchronized reset is seen in the other domain through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_xlat.u_response_fifo.g_entry[*].stored"]
reason = "response FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from   = ["u_xlat.u_request_fifo.g_entry[*].stored"]
reason = "request FIFO words, read only once the synchronized write pointer shows them written"
