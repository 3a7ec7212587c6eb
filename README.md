# Hanoi-ChEst

Hanoi-ChEst is the multi-TRP DMRS channel estimator of an NR handset modem, built as one flat ASAP7 hard macro,
`hanoi_chest`, clocked at 1228.8 MHz. It takes a slot descriptor and one pilot a cycle, descrambles, derotates and
despreads the pilots of two CDM groups on up to two transmission points, tracks each point's timing and frequency
offset, filters the estimates with four filter lanes (8-tap frequency filter and two-symbol time filter) and returns
them on a 128-bit stream to the equalizer. It also carries the 512-bit demapper-to-equalizer bus through two register
stages and is configured over an 8-bit daisy-chained ring. Seven SRAM macros hold the pilot windows, the coefficient
bank and the estimate buffers.

![Routed layout](runs/layout_routed.png)

Routed layout of run r19e, r19 after its ECO round (`make routed-picture`, from its GDS): M2 blue, M3 green, M4 orange,
M5 magenta, M6 teal and M7 red, drawn in that order, with the SRAM outlines in black along the south edge and the
two estimate buffers stacked at the east end. M6 carries most horizontal wiring over the macros and over the lanes
in the north half.

The design is **not signed off**. Its figures come from run r19 (RTL of `98fd35a`; placement from the flow of
`88dd682`, unchanged since; tree, routing and final stage from the flow of `26ef91b`;
runs/r19_scan_branches_local_gates.rst), which runs r20 and r21 rebuilt from clean folders with equal figures up to
the router's passes. Run r22 (the ECO round with clock corrections on r21, flow of `ba0bf20`) mended two faults of
that round but stopped in detailed routing. Run r23 (the same round with a hold mend, every net routed again, flow
of `90e4870`) routed with no violation but extracted at setup -101.9 ps and hold -107.4 ps, worse than r19e, so
neither changes a figure of the table below, and the ECO stage's default is r19e's round again.
Its tree gives every scan input that needs hold repair a buffer of its own, so that hold buffers no longer sit on
the net that a flip-flop's next stage shares, balances the leaf buffers of the port registers, and hangs clock
gates only on tree nets within 40 um (runs/r18_tree_at_global_routing.rst judged each change on global routes).
Global routing's repair ended at setup -52.2 ps and hold -6.1 ps (r18, the same placement with the old tree:
-177.9 ps and -26.7 ps) in 22 minutes instead of 73, and detailed routing ended with **no violation** after eight
passes in 1 h 6 min on 14 threads, at 47.9 GB.

The ECO round on r19 (r19e: repair on the extracted parasitics, then every net routed again, no violation after
eight passes in 69.5 minutes) took setup from -32.8 ps to -24.2 ps and hold at FF from -14.1 ps to +0.7 ps. The
whole `signoff run` on r19e's final database, recorded in `runs/signoff.csv`: **25 checks pass**, among them
routing, DRC, LVS, IR drop (VDD 1.28%, VSS 0.98%), gatesim, equiv, mutants and power (104.8 mW), and hold passes
at every corner. Open: **slack** (setup -24.2 ps at SS, 5 endpoints between two copies of the estimate output's
rotation gate), **clocks** (3 of 1,252 port registers outside the window, r17e: 93; clock slew 120.2 ps at TT on 26
pins against 60) and **electrical** (25 pins over the slew limit at SS, worst 0.327 ns against 0.32). The whole run
before the round (r19) had passed 24 checks with hold -14.3 ps and 20 scan ports without a buffer. Every figure
below names the run or check that produced it. The figures of this README come from commits `26ef91b` (tree,
routing) and `af0df8f` (ECO round) and their runs; bench, coverage and mutant figures from CI on `839d0fd` and from
r19e's whole sign-off run unless a row names the RTL of `eafd60a`.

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
| Clock `clk_core` | 1228.8 MHz (813.8 ps) at SS, 0.63 V, 100 C | placed WNS -23.3 ps, TNS -0.36 ns, ideal clocks | r07 |
| Placed slack within 5% of the period | WNS no worse than -41 ps after placement | met: -23.3 ps (-21.3 ps at global placement) | r07 |
| Slack after the clock tree | no negative slack at sign-off | setup -28.4 ps (estimate output, TNS -0.09 ns), hold +1.2 ps (placement parasitics); at global routing after its repair -52.2 ps and -6.1 ps (r18 with the old tree: -177.9 ps and -26.7 ps) | r19 |
| SRAM clocks | set early at SS, SRAM input hold checked at FF | extracted after the ECO round: 296.1 to 321.0 ps at SS against a register mean of 353.5 ps, every SRAM input meets hold at FF (worst +7.0 ps, window 3; an estimate, since the SRAMs' Liberty view is typical-only with a flat 50 ps setup and hold, loaded at SS and FF) | r19e (`clock_report.tcl`) |
| Port registers near the clock mean | within 5% of the period (40.7 ps) of the mean register arrival | signoff: 3 of 1,252 port registers outside at SS, worst +82.3 ps (coefficient path `staging1[1]`), 2 at TT and FF (r17e: 93, r15: 66); clock slew 120.2 ps at TT on 26 pins against 60 ps (r17e: 76.9 ps on 21); own clock report, extracted: 9 outside | r19e (signoff) |
| Global routing | no overflow | 0 overflow, 1.244 m of wire after the stage's repair | r19 |
| Detailed routing | no violation | met: 0 after 8 passes (31,068, 3,118, 1,870, 32, 6, 3, 3, 0), 1 h 6 min and 47.9 GB on 14 threads (r17: 7 passes, 1 h 32 min, 46.6 GB); signoff's routing check passes (0 opens, 0 shorts, 0 rule violations) | r19 |
| Lane latency | at most 13 cycles, equal for every lane | 12 cycles, asserted in the RTL; CI runs the assertions at 2, 4 and 6 lanes | bench, CI |
| Pass-through latency | exactly 2 cycles | 2 cycles on every cycle of the pass_through run, and on the routed netlist, cycle-exact against the RTL | bench, `make netlist-latency` on r15 |
| Throughput, 273-PRB slot | at most 110,000 cycles at four lanes | 105,238 cycles (bench_slot_cycles) | bench |
| Throughput at 2 and 6 lanes | scales inversely | 210,069 and 79,030 cycles; all nine runs pass at 2, 4 and 6 lanes with the RTL assertions on | `make bench-lanes` |
| Intake rate, lanes idle | one pilot a cycle | 1000 per mille | bench |
| Cells | about 50,000 placed; sign-off allows 1.5 times the limit file's 100,000 synthesized | 123,407 synthesized, 137,896 placed after the ECO round (signoff), with 3,760 scan branch buffers and 4,429 hold buffers at the tree and 1,046 at global routing (r17: 144,496 with 11,504 hold buffers after the tree) | r19e |
| SLVT share | at most 32% of cells | 11.6% of 137,896 cells (vt_share) | r19e |
| Broadcast and stall fanout | at most 32 loads a register after placement | passed (chain_fanout), and again on the routed database | r07, r15, r17, r19 |
| Scan chains | 17, chain 16 on `clk_ring`, lengths within 10% | 17 chains: 1,009 or 1,010 flip-flops on `clk_core`, 1,021 on `clk_ring`, 1.2% apart; each traced from `scan_in` to its gated `scan_out` | r07 |
| Coverage | 90% of lines and branches | 99.5% of lines, 99.3% of branches (RTL of `eafd60a`); CI passes coverage on `98fd35a` | CI |
| Mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 19 of 20, 3 survivors (below; the same three in CI on `98fd35a`) | CI |
| Bench on RTL | every run bit-exact against the model | 11 of 11 runs pass | CI |
| Setup and hold at SS and FF, both modes | no negative slack | signoff, extracted, after the ECO round: setup -24.2 ps (func, SS, 5 endpoints in the estimate output), shift setup met; hold met at every corner in both modes (worst +1.0 ps). Before the round (r19): -32.8 ps and -14.3 ps at FF. Figures on paths to and from the SRAMs are estimates, resting on their typical-only Liberty view | r19e (signoff) |
| Static IR drop | 3% per rail; the block's own budget 1.5% | signoff: VDD 1.28%, VSS 0.98%, both within the block's own budget (r15: 1.54% and 1.29%) | r19e |
| DRC, LVS, antennas | clean | signoff: DRC passes (0 violations; 58,412 markers in 18 rules that stock blocks break too), LVS passes; antennas: the kit has no antenna rules | r19e |
| Electrical | Liberty's slew and capacitance limits, a buffer at every port | signoff: 25 pins over the slew limit at SS (worst 0.327 ns at offset tracker scan enable pins), 5 at FF (0.3208 ns), none at TT (r19 before the ECO round: 32; r17e: 67); capacitance met; every port buffered | r19e (signoff) |
| Power | reported | 104.8 mW on signoff's workload at TT (61.7 internal, 23.9 switching, 17.5 of it in the clock network, 1.2 leakage; r15: 103.0 mW) | r19e |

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
- Coverage (CI): 99.5% of lines and 99.3% of branches, with no exclusion.
- Mutants (CI): 28 of 30 and 19 of 20 caught. The three survivors are listed below.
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
- The whole `signoff run` of both modes on run r19e's final database (r19 after its ECO round; 35 minutes at 10
  jobs), recorded in `runs/signoff.csv`: 25 checks pass, among them lock, design, bench, coverage, mutants, size,
  gatesim, equiv, rtl, structure, crossings, placement, macros, grid, routing, DRC, LVS, IR, power, corners,
  parasitics, sdc, constrained, exceptions, electrical's capacitance and port buffers, and hold at every corner;
  setup, clocks and slew stay open (Open, below).
  Excerpts in runs/r19_scan_branches_local_gates.rst; r10's earlier whole run in runs/r10_first_full_pass.rst.
- Own scripts (`make signoff` runs them after the sign-off command): the four-state reset simulation on the RTL, and on
  the final databases of runs r19 and r19e scan shift through all 17 chains, the netlist latency simulation (lane latency and the
  pass-through's two cycles, cycle-exact against the RTL), chain fanout, SLVT share, stage slack on extracted
  parasitics, the floorplan and scan targets, and the clock report (insertion delay, skew, port registers, SRAM
  hold at FF, utilization).
- Hand-off views (`make views`, one OpenROAD session a corner, without input drivers) and their read-back
  (`make views-check`): on runs r19 and r19e the abstract's size, all 1,316 RTL port bits on the abstract and both timing
  models, and the models' setup and hold at the port registers (equal to the block's own timing) pass; see Open
  for clock-to-output. The integration notes (`doc/integration.rst`) carry r19e's figures.
- Timing repair stages: repair on global-route parasitics (`flow/global_route.tcl`) and a scripted ECO stage on the
  routed database with extracted parasitics read per corner (`make eco`, `flow/eco.tcl`), which `make final` reads.
  Its hold mend (`flow/eco_hold_mend.tcl`) was tried on OpenROAD's gcd example (43 buffers, hold -51.6 to +13.9 ps;
  with the setup floor above every pin's slack it inserted nothing) and in run r23.
- RTL freeze at `eafd60a`, with the two changes above.

Open (every sign-off miss stands in `signoff/pending` with its figure):

- Sign-off: r19e's whole run leaves slack (setup only), clocks and electrical slew open; each miss stands in
  `signoff/pending` with its figure.
- Timing: setup -24.2 ps at SS at 5 endpoints between two copies of the estimate output's rotation gate (170 ps
  apart on global routes, since with the 40 um reach one copy found no nearer tree net). Before the ECO round the
  worst was lane 0's stage 5 to 6 path with its launch clock 117.5 ps after its capture clock. Copies of one gate
  feed each other's registers, so they need one matched branch of their own rather than each its nearest net.
- ECO stage: the round that routes every net again works (r19e: 69.5 minutes of routing at 46.6 GB, no violation;
  its repair estimate was 16 ps pessimistic). Routing the touched nets alone kept every other net's wires but took
  47.8 GB like a full routing and stopped after 36 minutes with DRT-1231 at a scan input, which the stage's retry did
  not recognise; the retry now reads the pin from the router's log, not yet run. So the round is still a whole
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
  default; the default round is r19e's settings with the hold mend, not yet run.
- Clock tree: 3 port registers outside the window in signoff (r17e: 93), but clock slew at TT of 120.2 ps on 26
  pins (r17e: 76.9 ps on 21), at the coefficient path's staging registers, whose gate copy's leaf buffer stands 40 um
  from them; register arrivals 250.0 to 466.9 ps at SS (r17e: 308.0 to 510.2).
- Detailed routing: met (no violation after eight passes, 1 h 6 min on 14 threads), but at 47.9 GB, over the 40 GB
  aim, with the machine's swap in use. At 8 threads (r20) the first two passes peaked at 42.5 and 44.7 GB, still
  over the aim, so fewer threads alone do not meet it. M2 holds 58% of the first pass's violations. Run r21 read
  the memory as it grows (runs/r21_route_memory_batches.rst): 4.4 GB before the routing passes, then 28 GB within
  the first of the four batches in which the router writes its windows back (about 820 windows of 7 x 7 routing
  cells a batch), and little after it. The peak follows the block's area, not the thread count, and the router
  has no setting for its batch size; a trial with another allocator was stopped by its watchdog before it gave a
  figure.
- Electrical: 25 pins over the slew limit at SS after the ECO round (offset tracker scan enable pins, worst
  0.327 ns against 0.32) and 5 at FF (0.3208 ns).
- Views read-back: the timing models' clock-to-output at the port registers reads up to 11.7 ps (SS) and 5.3 ps
  (FF) later than the block's own timing, so `make views-check` fails on r19 and r19e as on r10. Read on r19e: with
  extracted parasitics on a port's net, the block's own timing does not move until the outside load passes a few
  femtofarads (a ring output reads 322.1 ps from 0 to 4 fF, 325.6 ps at 5.76 fF), while the model grows from its
  first table point, about 2.6 ps a femtofarad; so at the constraints' 4 fF the block's own figure leaves the load
  out. How the timer combines the two is not settled; the check stays failing.
- The design has about 123,000 cells against the plan's 50,000. Each filter lane alone is about 13,500 cells. Two
  lanes would come nearest 50,000 cells but miss the throughput goal, so the lane count stays at four.
- `make signoff` has not yet run to its end as one command from a clean checkout. Run r20 (a fresh clone of
  `9dbc6eb`, `make signoff`, the flow's pinned 8 threads) rebuilt r19's figures exactly through global routing and
  the router's first two passes (setup -52.2 ps and hold -6.1 ps at global routing; 31,068 and 3,118 violations),
  but on this machine, which spends twice the processor time of r19's for the same work, it needed 4 h 18 min up
  to the end of the second pass and was still routing when the session's results were written: no verdict, no
  whole wall time (runs/r20_clean_checkout_signoff.rst). r18 and r19, partly at 14 threads on a faster machine, took about 30
  minutes from synthesis to the tree, 22 for global routing, 66 for detailed routing, 80 for the ECO round, 8 for
  the final stage and 35 for the whole sign-off run: about 4 h 10 min. Run r21 (the same flow by its stage targets
  at 14 threads, on a third machine of the same kind) took 108 minutes from synthesis to the end of global routing
  and 2 h 53 min for detailed routing (41 and 63 minutes for its first two passes; no violation after eight, peak
  46.1 GB), with the same figures as r19 at every stage; 14 threads
  gain little over 8 there, and on machines of this speed `make signoff` needs well over the 5 h 30 min aim, with
  the ECO round's routing of every net (70 minutes on r19e's faster machine) as the largest part that a repair of
  the touched nets alone would save.

Mutant survivors (signoff `mutants` on the RTL of `eafd60a`, and the same three in CI on `98fd35a`):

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

CI passed in 20 min 36 s on a clean clone of commit `d9866ed` (`.ci/run`, empty HOME, this machine otherwise
idle), against the aim of 20 minutes; the landing before took 16 min 19 s on `839d0fd`. The flow through global
placement (synthesis, floorplan, scan stitching, timing- and routability-driven global placement) set that time at
17 min 12 s; the sign-off RTL checks (4 min 41 s) and the assertion bench (1 min 51 s) ran in the same time, and the
checks on the placed database added about 3 minutes (supply 3 s, flow checks 59 s, `signoff --early` 125 s and the
bad inputs 193 s, side by side). No check was weakened to save time; the flow through global placement remains the
part that sets CI's time.

On the present machine kind, which spends about twice the processor time for the same flow work, CI passed in
33 min 33 s on a clean clone of commit `e501b5e` (`.ci/run`, empty HOME, machine otherwise idle): the flow through
global placement took 28 min 15 s (global placement alone 13 min 6 s), the sign-off RTL checks 6 min, the
assertion bench 3 min, and the checks on the placed database about 5 min side by side (flow tests 306 s,
`signoff --early` 224 s). So CI misses the 20-minute aim here by the flow through global placement, which it
needs for the checks on the placed database; no check was dropped to save time.

CI also passed in 36 min 26 s on a clean clone of commit `13d4c08`, run beside the clean-checkout `make signoff`
of the same flow (synthesis to the tree, 8 threads), so on a shared machine; that time is not CI's own.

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
