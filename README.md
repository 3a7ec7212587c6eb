# Hanoi-ChEst

Hanoi-ChEst is the multi-TRP DMRS channel estimator of an NR handset modem, built as one flat ASAP7 hard macro,
`hanoi_chest`, clocked at 1228.8 MHz. It takes a slot descriptor and one pilot a cycle, descrambles, derotates and
despreads the pilots of two CDM groups on up to two transmission points, tracks each point's timing and frequency
offset, filters the estimates with four filter lanes (8-tap frequency filter and two-symbol time filter) and returns
them on a 128-bit stream to the equalizer. It also carries the 512-bit demapper-to-equalizer bus through two register
stages and is configured over an 8-bit daisy-chained ring. Seven SRAM macros hold the pilot windows, the coefficient
bank and the estimate buffers.

![Routed layout](runs/layout_routed.png)

Routed layout of run r24 after its ECO round (`make routed-picture`, from its GDS): M2 blue, M3 green, M4 orange,
M5 magenta, M6 teal and M7 red, drawn in that order, with the SRAM outlines in black along the south edge and the
two estimate buffers stacked at the east end. M6 carries most horizontal wiring over the macros and over the lanes
in the north half.

The design is **not signed off**. Its layout and figures come from run r24 (runs/r24_ring_parser_rebuild.rst): the whole flow
from an empty build folder on the RTL of `be497e8`, which mends the ring parser, with the flow of `256919f` (tree,
global and detailed routing unchanged since `26ef91b`, the ECO stage since `90e4870`), at 12 threads. The one-line
RTL change moved synthesis to 123,931 cells (the RTL before it gives 123,414 with the same tools), so r24 is a new
layout, not r19's again. Global routing ended with no overflow at setup -38.6 ps and hold +0.4 ps, detailed routing
with **no violation** after seven passes in 1 h 8 min (peak 46.2 GB), and the ECO round (r19e's settings with the
hold mend, every net routed again, no violation after seven passes in 1 h 5 min) took setup at SS from -42.8 ps to
+6.2 ps on the flow's extraction.

The whole `signoff run` on r24's final database, recorded in `runs/signoff.csv`: **24 checks pass**,
among them DRC, LVS, IR drop (VDD 1.27%, VSS 0.98%), gatesim, equiv, rtl, coverage, mutants and power (106.0 mW), and
**setup and hold are met** at every corner in both modes (setup +6.2 ps at SS, hold +1.6 ps at FF). Its verdict was
SIGNOFF FAIL on two counts: the pending list still held r19e's slack row, which nothing failed under any more (the row
is now removed), and the routing check found **one M3 corner spacing violation** in lane 1 that the router's own
check did not report (now a pending row). Open: **clocks** (220 of 1,251 port registers outside the window at SS,
worst -101.4 ps; clock slew 63.6 ps at TT on 7 pins against 60), **electrical** (7 pins over the slew limit at SS,
worst 0.3249 ns against 0.32) and **routing**.

Run r25, a second ECO round on r24's result, brought the port registers inside the clock window by the flow's clock report but lost setup
(-60.1 ps), so it is a record, not the layout (Open, below). Run r26 (runs/r26_tree_mend_layout.rst) built a new layout from
the tree stage with the SRAM clock buffers placed before balancing: signoff's routing check passes on it and setup
reads +12.7 ps at SS with 1 port register outside the clock window, but hold misses by 6.4 ps at FF at the pass-through
inputs, 17 pins exceed the slew limit at SS and clock slew reads 91.8 ps at TT,
so it has no whole sign-off run yet and r24 stays the layout (Open, below). Run r27 (runs/r27_second_round_fresh_routes.rst), a second ECO
round on r26's result, moved r26's slowest clock leaf buffer and six port registers and routed clean, but extracted
at setup -76.0 ps at SS: its fresh global routes redrew long lane 0 nets across the SRAMs that the repair had timed
on the round before's wires, so it is a record too. Run r28 (runs/r28_second_round_kept_wires.rst), the same round
with every untouched net's wire kept through fresh global routes, passed the repair but stopped in detailed routing
on two pins without an access point (DRT-1231), as the touched-net routing did on r19 and r22; it has no routed
result. Runs r19 to r23 were built from the RTL before the ring parser mend and are kept as records: r19e (r19 after its
ECO round) had ended at setup -24.2 ps, 3 port registers outside the window and 25 slew pins at SS, and r23's clock
corrections extracted at setup -101.9 ps and hold -107.4 ps. Every figure below names the run or check that produced
it. Figures of runs before r24 rest on the earlier RTL. Bench, coverage and mutant figures come from r24's whole
sign-off run and CI on `adc62c5`.

**RTL freeze: commit `eafd60a`, with two changes since.** Runs r07 to r16 are built from `eafd60a`. Run r15's clock
report put 66 of the 1,250 port registers outside the 40.7 ps window, all of them the estimate output's `est_data` and
`est_last` registers, which sat behind a clock gate of their own (`u_output_gate`) and arrived up to 61 ps late
after routing. Those registers now load through an enable on the free clock (`rtl/estimate_output.sv`); the bench
passes bit-exact on it (`make bench`). Runs r17 to r23 are built from that RTL. The second change mends the ring
parser (`rtl/ring_node.sv`, design review case C5): a packet now ends at its first idle cycle, where before a
register or coefficient write that ended early was completed by the idle bytes after it and the next packet's
header. The bench case `short_packets` failed on the parser before the change and passes on it. Run r24 is built from
that RTL. Any further RTL change needs a reason from a report, a review row or a failing test, named in its commit.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk_core` | 1228.8 MHz (813.8 ps) at SS, 0.63 V, 100 C | placed WNS -31.3 ps, TNS -0.65 ns, ideal clocks; met after the ECO round in signoff (+6.2 ps) | r24 |
| Placed slack within 5% of the period | WNS no worse than -41 ps after placement | met: -31.3 ps (-31.5 ps at global placement; r07: -23.3 ps) | r24 |
| Slack after the clock tree | no negative slack at sign-off | setup -4.2 ps (estimate output and pilot intake, TNS -0.05 ns), hold -21.5 ps (placement parasitics; the tree's hold repair stopped at lane 3, RSZ-0064); at global routing after its repair -38.6 ps and +0.4 ps (r19: -52.2 ps and -6.1 ps) | r24 |
| SRAM clocks | set early at SS, SRAM input hold checked at FF | extracted after the ECO round: 306.7 to 375.0 ps at SS against a register mean of 362.4 ps, so three SRAMs (coefficient bank, estimate buffer 1, window 1) are not ahead of the mean as planned; every SRAM input meets hold at FF (worst +5.8 ps, window 0; an estimate, since the SRAMs' Liberty view is typical-only with a flat 50 ps setup and hold, loaded at SS and FF). r19e: 296.1 to 321.0 ps | r24 (`clock_report.tcl`) |
| Port registers near the clock mean | within 5% of the period (40.7 ps) of the mean register arrival | signoff: 220 of 1,251 port registers outside at SS, worst -101.4 ps (lane 3 `stage6_accumulators[39]`), 127 at TT, 1 at FF; own clock report, extracted: 119 of the estimate output's 137 and 169 of the pass-through's 1,028, all but a few early. Clock slew 63.6 ps at TT on 7 pins against 60 ps (r19e: 3 port registers outside, slew 120.2 ps on 26 pins) | r24 (signoff) |
| Global routing | no overflow | 0 overflow, 1.214 m of wire after the stage's repair (54 minutes, most of it hold repair of 1,925 endpoints) | r24 |
| Detailed routing | no violation | met: 0 after 7 passes (30,575, 3,215, 1,977, 40, 4, 4, 0), 1 h 8 min and 46.2 GB on 12 threads; after the ECO round 0 after 7 passes in 1 h 5 min, 47.8 GB (r19: 8 passes, 1 h 6 min, 47.9 GB at 14 threads); signoff's routing check: 0 opens, 0 shorts, but 1 M3 corner spacing violation in `gen_lane[1]` that the router did not report (open) | r24 |
| Lane latency | at most 13 cycles, equal for every lane | 12 cycles, asserted in the RTL; CI runs the assertions at 2, 4 and 6 lanes | bench, CI |
| Pass-through latency | exactly 2 cycles | 2 cycles on every cycle of the pass_through run, and on the final netlist, cycle-exact against the RTL (74,537 words of the workload case, 0 mismatches) | bench, `make netlist-latency` on r24 |
| Throughput, 273-PRB slot | at most 110,000 cycles at four lanes | 105,238 cycles (bench_slot_cycles) | bench |
| Throughput at 2 and 6 lanes | scales inversely | 210,069 and 79,030 cycles; all nine runs pass at 2, 4 and 6 lanes with the RTL assertions on | `make bench-lanes` |
| Intake rate, lanes idle | one pilot a cycle | 1000 per mille | bench |
| Cells | about 50,000 placed; sign-off allows 1.5 times the limit file's 100,000 synthesized | 123,931 synthesized (114,793 logic cells, buffers and ties aside, in signoff's count), 140,739 placed after the ECO round (signoff), with 3,586 scan branch buffers and 499 hold buffers at the tree and 358 at global routing | r24 |
| SLVT share | at most 32% of cells | 11.3% of 140,739 cells (vt_share) | r24 |
| Broadcast and stall fanout | at most 32 loads a register after placement | passed (chain_fanout) after placement and again on the final database | r24 |
| Scan chains | 17, chain 16 on `clk_ring`, lengths within 10% | 17 chains: 1,009 or 1,010 flip-flops on `clk_core`, 1,021 on `clk_ring`, 1.2% apart; each traced from `scan_in` to its gated `scan_out` (floorplan_check on the final database) | r24 |
| Coverage | 90% of lines and branches | 99.463% of lines (2,223 of 2,235), 99.349% of branches (1,220 of 1,228), no exclusion | r24 (signoff), CI |
| Mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 19 of 20, 3 survivors (below) | r24 (signoff), CI |
| Bench on RTL | every run bit-exact against the model | 11 of 11 runs pass, and all 11 again on the synthesized and final netlists (gatesim) | r24 (signoff), CI |
| Setup and hold at SS and FF, both modes | no negative slack | met in signoff, extracted, after the ECO round: setup +6.2 ps (func, SS, estimate output `gen_stream[0].phase[49]`), +29.3 ps in shift; hold +20.4 ps at SS, +12.6 ps at TT and +1.6 ps at FF (estimate output `skid_data[115]`), the same in shift. Before the round, extracted: -42.8 ps and -3.2 ps at FF. Figures on paths to and from the SRAMs are estimates, resting on their typical-only Liberty view | r24 (signoff) |
| Static IR drop | 3% per rail; the block's own budget 1.5% | signoff: VDD 1.27%, VSS 0.98%, both within the block's own budget (r19e: 1.28% and 0.98%) | r24 |
| DRC, LVS, antennas | clean | signoff: DRC passes (0 violations; 58,021 markers in rules that stock blocks break too), LVS passes (0 opens of 140,733 nets, 0 shorts); the routing check finds 1 M3 corner spacing violation (open); antennas: the kit has no antenna rules | r24 |
| Electrical | Liberty's slew and capacitance limits, a buffer at every port | signoff: 7 pins over the slew limit at SS in both modes (worst 0.3249 ns at offset tracker scan enable pins), none at TT or FF (r19e: 25 at SS, 5 at FF); capacitance met; every port buffered | r24 (signoff) |
| Power | reported | 106.0 mW on signoff's workload at TT (62.4 internal, 24.5 switching, 17.6 of it in the clock network, 1.2 leakage; r19e: 104.8 mW) | r24 |

## Status

Closed, with the run that shows it:

- Specification (`doc/plan.rst`), interface and registers, integration notes, design review table.
- Bit-exact Python reference model and the eight generated bench cases.
- RTL of every unit at full size, four lanes, with the 2- and 6-lane builds passing the same bench.
- Self-checking testbench: eleven runs, bit-exact, each reset alone in mid-traffic, stalls, errors (CI). The signoff
  bench builds without Verilator's `--assert`; CI runs the RTL's assertions (lane latency, window collisions, the
  carry-sum and adding_x checks) in the assertion bench instead, which also fails on two broken RTL patches.
- Directed run for design review case C2 (`settings_full`): three slots are in flight with the output held when the
  third slot's tracker update lands, the fourth descriptor waits, and all four slots are bit-exact (CI).
- Coverage (CI and r24's whole sign-off run): 99.5% of lines and 99.3% of branches, with no exclusion.
- Mutants (CI and r24's whole sign-off run): 28 of 30 and 19 of 20 caught. The three survivors are listed below.
- Constraints of both modes; `signoff --early` passes on the placed and stitched database of run r05 (sdc 23/23,
  constrained 19/19, exceptions 3/3, taps).
- Flow through detailed placement with the designed floorplan, power grid, scan swap and scan stitching (17 chains,
  traced by the floorplan check); placed timing within 5% of the period (run r07).
- Own checks and simulations, each seen to fail on a bad input: chain fanout, SLVT share, stage slack, floorplan and
  scan targets with the chain trace, supply connection, scan shift simulation, four-state reset simulation, netlist
  latency simulation (`make flow_tests`, `make four-state`, `make netlist-latency`).
- Flow from a clean folder by its stage targets through the clock tree and global routing without overflow (run
  r08), with the SRAM clocks on buffers of their own and a clock report of each clock's insertion delay and skew,
  the port-path registers against the mean, each SRAM's arrival with its inputs' worst hold at FF, and utilization
  (`scripts/flow/clock_report.tcl`, written after the tree by `make cts`).
- The whole `signoff run` of both modes on run r24's final database (38 minutes at 10 jobs), recorded in
  `runs/signoff.csv`: 24 checks pass, among them lock, design, bench, coverage, mutants, size, gatesim, equiv, rtl,
  structure, crossings, placement, macros, grid, DRC, LVS, IR, power, corners, parasitics, sdc, constrained,
  exceptions and goals, and setup and hold are met at every corner in both modes. Routing (one M3 corner spacing
  violation), clocks and electrical slew stay open (Open, below). Excerpts in runs/r24_ring_parser_rebuild.rst;
  r19e's whole run, on the RTL before the ring parser mend, in runs/r19_scan_branches_local_gates.rst.
- The flow from an empty build folder to the own scripts, by `make route`, `make eco` and `make signoff` in turn
  (run r24, 12 threads): 2 h 44 min to detailed routing, 79 minutes for the ECO round and 62 minutes from there
  through the final stage, the views, the whole sign-off run and the own scripts, 5 h 5 min on this machine.
  `make signoff` ends with an error there, because the views read-back fails (Open).
- Own scripts (`make signoff` runs them after the sign-off command): the four-state reset simulation on the RTL, and on
  the final database of run r24 (as on r19 and r19e before) scan shift through all 17 chains, the netlist latency
  simulation (lane latency and the
  pass-through's two cycles, cycle-exact against the RTL), chain fanout, SLVT share, stage slack on extracted
  parasitics, the floorplan and scan targets, and the clock report (insertion delay, skew, port registers, SRAM
  hold at FF, utilization).
- Hand-off views (`make views`, one OpenROAD session a corner, without input drivers) and their read-back
  (`make views-check`): on runs r19, r19e and r24 the abstract's size, all 1,316 RTL port bits on the abstract and both timing
  models, and the models' setup and hold at the port registers (equal to the block's own timing) pass; see Open
  for clock-to-output. The integration notes (`doc/integration.rst`) carry r24's figures, as `make
  integration-figures` printed them from r24's final database, views, read-back and whole sign-off run.
- Timing repair stages: repair on global-route parasitics (`flow/global_route.tcl`) and a scripted ECO stage on the
  routed database with extracted parasitics read per corner (`make eco`, `flow/eco.tcl`), which `make final` reads.
  Its hold mend (`flow/eco_hold_mend.tcl`) was tried on OpenROAD's gcd example (43 buffers, hold -51.6 to +13.9 ps;
  with the setup floor above every pin's slack it inserted nothing), in run r23, and in run r24's default round,
  where the hold repair met the margin by itself and the mend had no pin to take.
- RTL freeze at `eafd60a`, with the two changes above.

Open (every sign-off miss stands in `signoff/pending` with its figure):

- Sign-off: r24's whole run leaves routing, clocks and electrical slew open; each miss stands in `signoff/pending`
  with its figure. The run's verdict read SIGNOFF FAIL because r19e's slack row was still pending and nothing failed
  under it; that row is removed. `signoff run --only slack,clocks,electrical` with the new pending list then read
  slack PASS (36 of 36) and clocks and electrical OPEN (runs/r24_ring_parser_rebuild.rst); the routing check
  (35 minutes) was not run again.
- Routing: signoff's routing check finds one M3 corner spacing violation between two cells of lane 1
  (`_07483_` and `_07488_`, at 171.459, 123.057 um) on r24's final database, which the router reported clean. The
  ECO stage now reads a copy of the check's markers (`FLOW_ECO_MARKERS`, `runs/r24_routing_markers.txt`) and draws
  their nets anew; run r25's round drew every net anew and ended with no router violation, but r25 was not signed
  off (below), so the marker stays on the block's layout.
- Clock tree: the tree stage's port balancing was judged while the SRAM clock pins (25 fF each) still loaded the
  tree; once they moved behind their own buffers, the estimate output's branch ran 56 ps earlier and 120 of its 137
  port registers were early. Since `079a538` the buffers go in before the balancing. Rerun on r24's placement, the
  tree stage then reads 5 port registers outside both in its own count and in the clock report (r24: 9 against
  120), register arrivals 319.3 to 427.3 ps and SRAM clocks 321.7 to 333.3 ps against a mean of 375.0 ps; of
  the routed layouts only r26's has this tree (below). On r24's layout, sign-off reads 220 of 1,251 port registers outside at SS and
  clock slew 63.6 ps at TT on 7 pins, and three SRAMs are not ahead of the mean.
- Run r25 (runs/r25_port_groups_eco.rst): a second ECO round on r24's result (`FLOW_ECO_ROUNDS=2 FLOW_ECO_FIRST=2`,
  ECO scripts of `2ec7622`, outside the default since `1ec39a7`) moved two pass-through gate copies, ten estimate
  output leaf buffers and four port registers toward the mean, sized up eight scan enable leaf buffers, and routed
  every net from fresh global routes with no violation. Its clock report reads 6 port registers outside (r24: 290)
  and every SRAM ahead of the mean, but extracted setup fell to -60.1 ps in the filter lanes and hold to -33.7 ps
  at SS, so no sign-off run was made and r24 stays the block's layout. The cause of the lanes' loss was not read.
- Run r26 (runs/r26_tree_mend_layout.rst): the tree stage of `fdf9e36` on r24's placement, then global and
  detailed routing and the ECO stage's default round at 12 threads. Routed and extracted before the ECO round, setup
  read +0.1 ps at SS (r24: -42.8 ps) and hold -27.7 ps at FF; after the round, whose routing of all nets ended with no
  violation, `signoff run --only slack,clocks,electrical,routing` on `5_4_eco.odb` read setup +12.7 ps at SS
  (r24: +6.2 ps), hold +17.0 ps at SS, +5.2 ps at TT and -6.4 ps at FF (8 endpoints, all `pass_in_data` to the
  pass-through's first stage; r24: +1.6 ps at FF), 17 pins over the slew limit at SS (worst 0.328 ns, window 1
  scan enable pins; r24: 7), 1 of 1,251 port registers outside the clock window at SS (r24: 220), clock slew
  91.8 ps at TT on 7 pins (r24: 63.6 ps) and the routing check clean (r24: one marker). Hold, slew and clock slew go backwards, so r26 is not
  the layout; a second ECO round on its result for the pass-through input hold and the scan enable slew, and a
  whole sign-off run, are not done.
- Run r27 (runs/r27_second_round_fresh_routes.rst): round 2 of the ECO stage on r26's result (`make eco
  FLOW_ECO_ROUNDS=2 FLOW_ECO_FIRST=2`, flow of `9ea7ff8`) moved the lane 0 leaf buffer whose net ran round window
  SRAM 2 (95.6 ps at SS) to its registers, with its dummy load, moved six port registers nearer the mean and sized
  up seven scan enable leaf buffers; repair reached setup +20.2 ps and hold +10.0 ps at FF on its estimate, and
  routing of every net ended with no violation. Extracted, hold reads -1.4 ps at FF (r26: -6.2 ps) but setup
  -76.0 ps at SS, in lane 0's `stage6_accumulators`: a round after the first draws fresh global routes for every
  net, and two nets of the worst path that the round did not touch came out at 31.1 fF and 4.39 kohm (round 1: 23.8
  fF, 2.09 kohm) and 15.1 fF and 2.73 kohm (9.6 fF, 1.08 kohm). No sign-off run was made on it.
- Run r28 (runs/r28_second_round_kept_wires.rst): the same round with `FLOW_ECO_REROUTE="all touched"`. Since
  this run the stage detaches every wire while a later round's fresh global routes are drawn and attaches it again
  after, so the untouched nets keep the wires that were timed (138,657 kept) and `repair_design` no longer stops on
  round 1's short guides (RSZ-0074 on net `_001955_`). Repair ended at setup -6.9 ps on its estimate (not read).
  Routing of the 2,930 touched and neighbour nets took 23.3 and 22.0 minutes for its first two passes, as long as
  routing every net, and stopped in the third on two pins without an access point that no change came near
  (DRT-1231); the stage's retry starts the router over for one pin at a time and was stopped by hand. No routed
  result.
- ECO stage: the round that routes every net again works (r19e: 69.5 minutes of routing at 46.6 GB, no violation;
  its repair estimate was 16 ps pessimistic). Routing the touched nets alone kept every other net's wires but took
  47.8 GB like a full routing and stopped after 36 minutes with DRT-1231 at a scan input, which the stage's retry did
  not recognise; the retry now reads the pin from the router's log (run r28: it found the pin and started the router over). So the round is still a whole
  routing of the block, not the repair of the touched nets alone that the ECO stage aims at. A second round with
  clock corrections ahead of the repair (`flow/eco_clock.tcl`: leaf buffers moved to their registers, a failing
  gate copy re-hung, port registers moved to a copy of their gate nearer the mean; `FLOW_ECO_ROUNDS=2`, not the
  default) printed its corrections on r19e (setup -14.5 ps at its estimate, hold to be repaired) but stopped nine
  times on its own faults before repair ended, and its tenth attempt was cut off: not routed, no sign-off figure
  (runs/r19f_eco_clock_round.rst). On run r21's routed database the same settings as a first round printed their
  corrections (27 leaf buffers, 5 gate copies, 5 port registers) and stopped once more, in `flow/spef_drop.py`, on two
  re-hung tree nets without extracted wires, which the script now accepts (`2e0c6ba`); started again, it stopped
  at the estimate after the corrections (EST-0005; runs/r21_route_memory_batches.rst). Run r22
  (runs/r22_eco_clock_round.rst) found and mended two faults: the global router had not loaded its routes before
  two gate copies were hung on leaf buffers without loads (`49b8891`), and the changed nets had been timed with no
  wire at all, since reading the input's SPEF dropped their estimates (setup read -114.9 ps; r19f's -14.5 ps rests on
  the same reading and is void). With the changed nets' estimates merged into the SPEF (`ba0bf20`), the corrections
  took setup at SS from -32.8 to -25.2 ps and repair reached +10.5 ps on the estimate, with one hold endpoint left
  (lane 0's `stage6_accumulators[95]/SI`, -74.0 ps at FF on the estimate). Routing its 11,387 touched nets took as
  long and as much memory as routing every net (42.7 and 49.6 minutes for two passes, 47.8 GB) and stopped in the
  third pass with DRT-1231 at the same scan input as r19's, a cell with no touched net near it; the stage's retry
  starts the router over, about two more hours on this machine, and was stopped by hand. No routed result; r19e's
  figures stand. Run r23 (runs/r23_eco_clock_all_nets.rst, flow of `90e4870`) ran the same round with every net
  routed again and a new hold mend (`flow/eco_hold_mend.tcl`: a buffer in front of each load pin that the hold
  repair leaves, here eight that took the scan input from -74.0 to +17.3 ps on the estimate); rule 2 no longer
  hangs gate copies on leaf nets without loads. Repair ended at +4.8 ps setup and +10.0 ps hold on the estimate,
  and routing of all 138,023 nets ended with no violation after eight passes (3 h 7 min, 47.8 GB). Extracted,
  though, setup read -101.9 ps at SS (lane 0 stage 5 to 6, an INVx1 of 158.1 ps after the launching register) and
  hold -107.4 ps at FF (the coefficient path's `working` registers, behind a leaf buffer that rule 1 had moved to
  its registers and whose routed wire to `working[120]` takes 96.0 ps at FF: that net reads 30.8 fF and 7.66 kohm extracted,
  against 18.0 fF and 2.15 kohm before the move, a detour of the router's). The clock corrections judged on
  estimates do not survive routing yet; where the detour runs was not read. `FLOW_ECO_CLOCK` is off again by
  default; the default round, r19e's settings with the hold mend, ran in r24. The clock corrections
  (`flow/eco_clock.tcl`, `FLOW_ECO_CLOCK=1`) stay in the tree outside the default round; they last ran at `90e4870`
  (r23).
- Detailed routing: met (r24: no violation after seven passes, 1 h 8 min on 12 threads), but at 46.2 GB, and 47.8 GB
  in the ECO round's routing, over the 40 GB aim, with the machine's swap in use. At 8 threads (r20) the first two passes peaked at 42.5 and 44.7 GB, still
  over the aim, so fewer threads alone do not meet it. M2 holds 58% of the first pass's violations. Run r21 read
  the memory as it grows (runs/r21_route_memory_batches.rst): 4.4 GB before the routing passes, then 28 GB within
  the first of the four batches in which the router writes its windows back (about 820 windows of 7 x 7 routing
  cells a batch), and little after it. The peak follows the block's area, not the thread count, and the router
  has no setting for its batch size; a trial with another allocator was stopped by its watchdog before it gave a
  figure.
- Electrical: 7 pins over the slew limit at SS after r24's ECO round (offset tracker scan enable pins, worst
  0.3249 ns against 0.32), none at TT or FF (r19e: 25 at SS and 5 at FF).
- Views read-back: the timing models' clock-to-output at the port registers reads up to 11.7 ps (SS) and 5.3 ps
  (FF) later than the block's own timing, so `make views-check` fails on r19, r19e and r24 as on r10 (r24: 654
  outputs at SS and 653 at FF, the same 11.7 and 5.3 ps at worst). Read on r19e: with
  extracted parasitics on a port's net, the block's own timing does not move until the outside load passes a few
  femtofarads (a ring output reads 322.1 ps from 0 to 4 fF, 325.6 ps at 5.76 fF), while the model grows from its
  first table point, about 2.6 ps a femtofarad; so at the constraints' 4 fF the block's own figure leaves the load
  out. On r24's views the read-back's figure equals the model's table at the outside 4 fF plus the model pin's own
  capacitance (for example 20.07 fF on `pass_out_data[7]`), to 0.05 ps on every output (`integration_figures.py`);
  the views are not changed yet, and the check stays failing.
- The design has about 123,000 cells against the plan's 50,000. Each filter lane alone is about 13,500 cells. Two
  lanes would come nearest 50,000 cells but miss the throughput goal, so the lane count stays at four.
- `make signoff` as one command from a clean checkout has not run on this machine kind. Run r24 ran its stage
  targets in turn from an empty build folder in 5 h 5 min at 12 threads (above), on a machine about 2.5 times
  faster a core than r21's, where detailed routing alone took 2 h 53 min (runs/r21_route_memory_batches.rst). On
  machines of r21's speed the whole flow needs well over the 5 h 30 min aim, with the ECO round's routing of every
  net (65 minutes in r24) as the largest part that a repair of the touched nets alone would save.

Mutant survivors (signoff `mutants` in r24's whole run on the RTL of `be497e8`, the same three as on `eafd60a` and in CI):

- `estimate_output.sv:356`, carry bit 3 of a rotation product stuck at 0: the bit is always 0 for every operand, as a
  Python copy of the product logic showed over all multiplicands; no test can catch it.
- `vectoring_cordic.sv:123`, reset value of `iteration`: the value is always reloaded when a vectoring starts, before
  it is read.
- `clock_gate.sv:10` at `u_offset_tracker.u_slot_gate`, enable inverted: the gated registers load values that intake
  holds stable for the whole slot, so loading them every cycle changes nothing that the bench sees.

The signoff pending list (`signoff/pending`) names every check that a whole run would fail today, with its figure.
This block is one flat level, so there is no flat timing script across levels.

## Using the repository

You need the machine's installed tools: `signoff` (the project's sign-off command, required), OpenROAD-flow-scripts
with its ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, KLayout, Verilator 5, Icarus Verilog 13
and Python 3. `.ci/run` installs the Debian packages that the project adds and runs the test command:

    make ci

It checks that the generated files are current and runs the reference model's own checks. It then runs these
parts side by side, each line labelled with its part: `signoff run signoff/hanoi_chest.toml --only
lock,design,bench,coverage,mutants`, the bench with the RTL's assertions on at 2, 4 and 6 lanes together with the
RTL patches that each assertion must catch, and the flow through global placement (scan chains included). The
supply check, the floorplan and scan checks, their bad inputs and `signoff run --early` then run together on the
placed database.

CI passed in 18 min 33 s on a clean clone of commit `77a7309` (`.ci/run`, empty HOME) on this machine (15 cores,
48 GB), within the 20-minute aim. The flow through global placement sets that time; the sign-off RTL checks and the
assertion bench run beside it, and the checks on the placed database add about 3 minutes after it.

| Target | What it does |
|---|---|
| `make bench` | lock, design and bench checks of `signoff` on the RTL |
| `make mutants` | the bench against the drawn mutants |
| `make bench-lanes` | the bench with the RTL's assertions on the 2-, 4- and 6-lane builds, and the RTL patches in `tests/cases/sims` that each assertion must catch (CI) |
| `make four-state` | Icarus simulation: no control output unknown after each reset, and its bad inputs |
| `make synth`, `floorplan`, `global_place`, `place`, `cts`, `grt`, `route`, `final`, `gds`, `views` | the flow, stage by stage, each saving its database under `build/flow`; a stage is redone when its inputs' content changes |
| `make flow_checks` | chain fanout, SLVT share, worst slack per pipeline stage, floorplan and scan targets on `FLOW_CHECK_DB` |
| `make scan-shift` | shift simulation through all 17 chains of `SCAN_DB` |
| `make netlist-latency` | the RTL against the netlist of `NETLIST_DB`, cycle by cycle, on two bench cases |
| `make clock_report` | insertion delay and skew per clock, and utilization, of `CLOCK_DB` |
| `make integration-figures` | every run-dependent figure of the integration notes, from the final database, the views, their read-back and the sign-off report |
| `make signoff` | the flow to GDS and the hand-off views, the whole `signoff run` with `--record`, and the own scripts |
| `make routed-picture` | `runs/layout_routed.png` from the final GDS and database |
| `make cases` | regenerates `tests/cases` from the reference model |

The hand-off views (`make views`, under `build/flow/views`) are the GDS, the abstract LEF, a timing model for each of
the slow and fast corners (written in a session each, without input drivers), the netlist, the SPEF and the SDC of
both modes.

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface and registers, integration notes, design review table |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench, four-state and netlist benches, cell models for simulation |
| `model/` | bit-exact Python reference model and the generator of `tests/cases` |
| `constraints/` | SDC of the `func` and `shift` modes, and the flow's (`flow.sdc`: `func` with the test controls free) |
| `flow/` | ORFS configuration, synthesis, floorplan, power grid, scan, clock tree and view scripts |
| `scripts/` | own checks, simulations and generators |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | table of runs and a record of each run that decided something |
