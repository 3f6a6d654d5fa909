# ============================================================================
# ses_top.toml  sign-off configuration of the sender top level
# ============================================================================

include = ["signoff/ses_top.limits.toml", "signoff/ses_top_power.toml"]
design  = "designs/ses_top.json"
patience = 4

[[macro]]
name  = "fakeram_256x64"
model = "tb/gate/fakeram_256x64.v"

# The slice's views come from its own flow. An early run can point them at a
# view of the placed slice with -D slice_views=FOLDER.
[vars]
slice_views = "build/ses_slice/views"

[[macro]]
name = "ses_slice"
lef  = "$slice_views/ses_slice.lef"
gds  = "build/ses_slice/final.gds"
lib  = { slow = "$slice_views/ses_slice_SS.lib", typical = "$slice_views/ses_slice_TT.lib", fast = "$slice_views/ses_slice_FF.lib" }

[files]
synth = "build/ses_top/synth.v"
odb   = "build/ses_top/final.odb"
gds   = "build/ses_top/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ses_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ses_top_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/ses_top_capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/ses_top_mbist.sdc"]

[timing]
max_delay_ns = 10.0

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "mbist"]
reason = "both edges of rst_n pass two-flop synchronizers: the core reset synchronizer on clk, and on hclk the AHB registers' own, which tells a reset of both domains from hresetn alone"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift", "capture"]
reason = "in test mode the reset synchronizer's second stage is bypassed, so the tester drives the port on clk into the first stage"

[[crossing]]
scheme = "other"
from   = ["tap_trst_n"]
reason = "TRST clears the TAP without a tck edge and is released while TMS is high, so the TAP stays in Test-Logic-Reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_regs.enable_q*", "u_ahb_regs.flush_req_q*", "u_ahb_regs.snapshot_req_q*"]
reason = "CTRL.ENABLE, the flush request and the snapshot request from hclk to clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_regs.flush_ack_q*", "u_ahb_regs.snapshot_ack_q*"]
reason = "the flush and snapshot acknowledges from clk to hclk"

[[crossing]]
scheme = "synchroniser"
from   = ["core_rst_n*"]
reason = "the core reset from clk to hclk, read as STATUS.CORE_READY"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_regs.snapshot_clk_q*"]
reason = "the status snapshot is held in clk and copied in hclk while the synchronized acknowledge is up"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.ctrl*"]
reason = "MBIST_CTRL SELECT and START from tck to clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bist_seq.all_done*"]
reason = "BIST done of all slices from clk to tck"

[[crossing]]
scheme = "qualified"
from   = ["*u_slice.bist_fail"]
reason = "the fail bits hold while DONE is high; tck copies them in the first cycle of the synchronized DONE and shows DONE three edges later, by when a clear before the copy has taken DONE low"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches stand where a chain passes between the clk tree, the test-muxed hclk tree and the slices"

[[allow]]
what   = "constant_output"
names  = ["ahb_hreadyout", "ahb_hresp"]
reason = "the register slave has no wait states and no error response, so HREADYOUT stays high and HRESP stays OKAY, as AHB-Lite allows"

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "registers are word-aligned, and HTRANS[1] alone tells a transfer (NONSEQ or SEQ) from IDLE or BUSY"

[[allow]]
what   = "unread_input"
names  = ["ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "CTRL is the only writable register and has two bits (ENABLE and FLUSH), so write data above bit 1 is not stored"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Power is taken over the throughput window of the workload run, without the
# drain, the single-slice seal runs and the BIST that follow it
[power]
from_ns = "workload_start_ns"
to_ns   = "workload_end_ns"
