# SLVT bound
# the repair at global route reaches for SLVT freely, so the bound is held again here; the cells that go back to
# LVT can leave a few ends short, and a setup repair without threshold swaps then mends them
source flow/vt_bound.tcl
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -skip_vt_swap -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
