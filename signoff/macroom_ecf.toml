include = ["signoff/macroom_ecf.limits.toml", "signoff/feeds/$feed_grid.toml"]
design = "design.json"

[vars]
layout = "build/flow"
feed_grid = "pitch150"

[files]
synth = "build/synth/macroom_ecf.v"
def = "$layout/11_final.def"
gds = "$layout/macroom_ecf.gds"

# Release 2.3 keeps release 2.2's abstract. Its start is release 2.2's own
# final DEF, which make release-2-2 rebuilds from that release's commit and
# checks against its release run's checksum.
[frozen]
start = "build/releases/release_2_2/build/flow/11_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Power at the typical corner over the workload's 150 back-to-back windows,
# at most 3% above release 2.2's 56.775 mW on the same window and stimulus
[[goal]]
figure = "power_mw"
max = 58.47

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The SRAMs' models follow the datasheet's rule on the BIST select, which the
# kit's behavioural model leaves out: an access at an edge next to a change
# of the select gives a spoiled word
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = "tb/sram_models.sv"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = "tb/sram_models.sv"

# The feed points are in signoff/feeds, one file for each chip strap grid.
# pitch150 is the grid that the integration notes assume, and the others
# bound the drop of sparser grids (-D feed_grid=pitch300).
[power]
mode = "func"
from_ns = "windows_start_ns"
to_ns = "windows_end_ns"

# Crossings between clk_trig and clk_cfg
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_frontend.fwd_req", "u_cfg_regs.response_ack"]
reason = "the register port's request and acknowledge levels, each through a two-flop sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_frontend.fwd_write", "u_cfg_frontend.fwd_addr", "u_cfg_frontend.fwd_wdata"]
reason = "loaded at the clk_cfg edge that raises fwd_req and held until the next request is taken, and first sampled by the clk_trig stage registers after the synchronized request, at least two clk_trig periods later, so the 8 ns bound must stay under two clk_trig periods (16 ns, 80 ns in shift)"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.response_rdata", "u_cfg_regs.response_error"]
reason = "loaded at the clk_trig edge that raises response_ack (the close of DECODE or RESPOND) and held until the next request completes, and first sampled by the clk_cfg front end after the synchronized acknowledge, at least two clk_cfg periods later, so the 8 ns bound must stay under two clk_cfg periods (80 ns in both modes)"

# Resets
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_trig_n", "rst_cfg_n"]
reason = "asynchronous resets, released through two-flop reset synchronizers; rst_trig_n is also read as data by a sync_cell in clk_cfg and by the synchronously asserted copy for the SRAM pin flops"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_trig_n", "rst_cfg_n"]
reason = "in test mode the reset synchronizers pass their pins straight through, so that the tester controls every reset"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement"

[[coverage.exclude]]
module = "cfg_frontend"
text = ["default: begin"]
reason = "state leaves reset as WAIT_LOW and every transition writes one of the six named states, so the two unused codes of the 3-bit register never occur"

[[coverage.exclude]]
module = "triplet_array"
text = ["end else if (low[BOUND_W-2]) begin"]
reason = "the lower bound S - T - c_u is at most 1023 because S is a 10-bit register and T and the centroid are never negative, so bit 10 is set only in negative values, which the branch above takes"

# The kit's density rules stay off for the block. Their minimum TopMetal2
# density cannot be met by a block that leaves TopMetal2 to the chip, and
# signoff/macroom_ecf_filled.toml measures the layers that the block fills.
