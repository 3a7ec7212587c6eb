# Hanoi-ChEst global routing layer use

# Reserve more of M2 and M3 for the detailed router
# Run r04's first detailed routing pass left most of its 39,486 violations on M2 (end-of-line keep-outs, shorts and
# spacing among the cell pins) while global routing had M2 at 43% of the stock 0.25-adjusted resources. Run r15's
# first pass, at 0.5, 0.35 and 0.25, still had 58% of its 33,648 violations on M2 and 18% on M3. On run r17's tree,
# 0.6, 0.45 and 0.3 took M2's routed demand from 340,814 to 279,027 tracks and M3's from 400,301 to 374,002, with
# no overflow, 1.3% more wire (1.253 m), and setup after the stage's repair at -0.05 ps against -26.0 ps.
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.3

# Keep little of M5 to M7 back
# The SRAM abstracts block M1 to M4, so a net that crosses a macro horizontally has only M6 there. With 0.25 kept
# back, such a gcell had six horizontal tracks, and the global router sent the lanes' clock nets and the SRAM read
# data round the macros (runs r09 and r10: 2 to 4 times their HPWL, -254.1 ps at global routing) while M5 and M7
# were 15% and 3% used. With 0.1 on the same tree, run r13 read -44.1 ps.
set_global_routing_layer_adjustment M5-M7 0.1

# Repair timing on global-route parasitics, the worst tenth of the endpoints for total slack
# The placement estimate misses the lanes' long stage-to-stage wires: run r15 lost 130 ps from the tree stage to
# global routing. On r15's global routes the repair took the worst slack from -134.6 ps to -59.5 ps in 10
# iterations and to -32.1 ps in 550 (9 minutes), then crept on total slack. In run r07 it had started at -306.5 ps
# and not finished after 1,418 iterations, so the total-slack phase is bounded.
set ::env(SKIP_INCREMENTAL_REPAIR) 0
set ::env(TNS_END_PERCENT) 10
