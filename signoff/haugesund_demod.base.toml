# ===========================================================================
# haugesund_demod.base.toml : modes, crossings and sources of the block
# ===========================================================================

include  = "signoff/haugesund_demod.limits.toml"
design   = "design.json"
patience = 4

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "sw_off"
sdc  = ["constraints/sw_off.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and the chains stitched by location before the clock tree"

# ---------------------------------------------------------------- structure
[[allow]]
what   = "unread_input"
names  = ["reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a field above bit 16, so writes ignore these bits"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_host_n"]
modes  = ["capture"]
reason = "test mode bypasses every reset synchronizer, so each reset input drives reset pins of its own domain directly, and those of the other domain through the output buffer's shared reset. The constraints bound them as in shift and time their removal against the capture clocks"

[[crossing]]
scheme = "synchroniser"
from   = ["pwr_good"]
to     = ["u_pwr_ctrl.u_good_sync.meta"]
reason = "the regulator's power-good flag is asynchronous to both clocks"

[[crossing]]
scheme = "synchroniser"
from   = ["u_host_bridge.idle", "u_host_bridge.status_ack", "u_host_regs.cfg_run", "u_host_regs.status_req", "u_out_fifo.drop_toggle", "u_out_fifo.published_gray", "u_out_fifo.rd_gray", "u_pwr_ctrl.gate_q"]
reason = "level flags, the status handshake, the drop toggle and the Gray-coded buffer pointers, each through a two-flop synchronizer; the pointers step one bit at a time (assertions published_one_step and read_one_step)"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_core_clocks.u_aon_rst.*", "u_core_clocks.u_sw_rst.*", "u_out_fifo.u_wr_rst.*", "u_out_fifo.u_rd_core_rst.*"]
modes  = ["func", "sw_off"]
reason = "the core reset is asserted asynchronously and released through reset synchronizers of clk_core. In clk_host it reaches only u_rd_core_rst, which holds it until the two-flop u_rd_rst passes it to the buffer's read side, so every other clk_host register sees the core reset at a clk_host edge"

[[crossing]]
scheme = "reset"
from   = ["rst_host_n"]
to     = ["u_host_rst.*", "u_out_fifo.u_rd_rst.*", "u_out_fifo.u_wr_rst.*", "u_out_fifo.u_drop_rst.*"]
modes  = ["func", "sw_off"]
reason = "the host reset is asserted asynchronously and released through reset synchronizers of the receiving clock. In clk_core it resets only the buffer's write side and drop toggle, whose registers it all resets"

[[crossing]]
scheme = "reset"
from   = ["u_aon_clamps.u_clamp_sync.released", "u_core_clocks.u_sw_rst.released", "u_pwr_ctrl.clamp_q", "u_pwr_ctrl.pwr_lost", "u_pwr_ctrl.sw_rst_n_q"]
to     = ["u_pwr_ctrl.u_clamp_core_sync.meta", "u_host_regs.u_sw_rst_sync.meta", "u_aon_clamps.u_clamp_sync.*", "u_core_clocks.u_sw_rst.*"]
modes  = ["func", "sw_off"]
reason = "the switched reset and the clamp enables are asserted asynchronously and released through reset synchronizers of the receiving clock, and the host side reads them through two-flop synchronizers"

[[crossing]]
scheme = "other"
from   = ["pwr_good"]
to     = ["u_pwr_ctrl.pwr_lost"]
reason = "pwr_good low sets the power-loss flag asynchronously so that a dip the synchronizer misses still closes the clamps; the flag is synchronized before the sequencer reads it"

[[crossing]]
scheme = "qualified"
from   = ["u_host_regs.cfg_soft_shift", "u_host_regs.cfg_detect_thr"]
to     = ["u_host_bridge.soft_shift", "u_host_bridge.detect_thr"]
reason = "the datapath reads clk_core copies, taken as the synchronized CTRL.RUN rises with no window in flight. The registers accept writes only while CTRL.RUN is 0, and an access to CTRL and one to either register are two clk_host cycles apart, so they are stable while the synchronized CTRL.RUN is 1"

[[crossing]]
scheme = "qualified"
from   = ["u_host_bridge.status_data"]
to     = ["u_host_regs.reg_rdata"]
reason = "the status word is held while the synchronized acknowledge enables its capture"

[[crossing]]
scheme = "qualified"
from   = ["u_host_regs.status_idx"]
to     = ["u_host_bridge.status_data"]
reason = "the status index is held while the request is high, and the synchronized request enables the capture"

# ---------------------------------------------------------------- macros
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# ---------------------------------------------------------------- power
[power]
# Full load of the IR budget as far as the design can be driven: every
# channel searched and eight frames assembling, which keep the decoder busy
# about 1% of the time. The window leaves out the first preambles and
# headers and ends after the last frames are decoded.
workload = "test=workload,cases=full_load,period_ns=8.0"
from_ns  = 630000
to_ns    = 3206000

# The supply pins that flow/pdn.tcl places where the chip's TopMetal2 lands,
# as make supply-pins lists them
sources.VDD_SW = [
  ["TopMetal1", 2745.280, 1232.355],
  ["TopMetal1", 1938.880, 1468.680],
  ["TopMetal1", 1182.880, 1468.680],
  ["TopMetal1", 376.480, 1468.680],
  ["TopMetal1", 1586.080, 444.605],
  ["TopMetal1", 578.080, 444.605],
]
sources.VSS = [
  ["TopMetal1", 3009.880, 1944.810],
  ["TopMetal1", 2510.080, 1271.745],
  ["TopMetal1", 1451.680, 1468.680],
  ["TopMetal1", 393.280, 1468.680],
  ["TopMetal1", 1602.880, 444.605],
  ["TopMetal1", 594.880, 444.605],
]
sources.VDD_AON = [
  ["TopMetal1", 3035.080, 1944.810],
  ["TopMetal1", 2783.080, 1944.810],
  ["TopMetal1", 2531.080, 1944.810],
  ["TopMetal1", 2279.080, 1944.810],
]
