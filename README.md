# Hanoi-ChEst

Hanoi-ChEst is the multi-TRP DMRS channel estimator of an NR handset modem, built as one flat ASAP7 hard macro,
`hanoi_chest`, clocked at 1228.8 MHz. It takes a slot descriptor and one pilot a cycle, descrambles, derotates and
despreads the pilots of two CDM groups on up to two transmission points, tracks each point's timing and frequency
offset, filters the estimates with four filter lanes (8-tap frequency filter and two-symbol time filter) and returns
them on a 128-bit stream to the equalizer. It also carries the 512-bit demapper-to-equalizer bus through two register
stages and is configured over an 8-bit daisy-chained ring. Seven SRAM macros hold the pilot windows, the coefficient
bank and the estimate buffers.

![Routed layout](runs/layout_routed.png)

Routed layout of run r17 after its ECO round (r17e; `make routed-picture`, from its GDS): M2 blue, M3 green, M4 orange,
M5 magenta, M6 teal and M7 red, drawn in that order, with the SRAM outlines in black along the south edge and the
two estimate buffers stacked at the east end. M6 carries most horizontal wiring over the macros and over the lanes
in the north half.

The design is **not signed off**. Its latest full pass is run r17 (RTL of `98fd35a`, flow of `4a0f69e`;
runs/r17_estimate_output_balance_routing.rst): rebuilt from synthesis with the estimate output's port registers off
their clock gate, gate balancing that settles, the stacked estimate buffers 1.08 um apart and more of M2 to M4 kept
back at global routing. Detailed routing ended with **no violation** after seven passes in 1 h 32 min on 14
threads (r15: one left after 64 passes, 3 h 41 min on 10), peaking at 46.6 GB. Extracted, without the ECO round,
setup was -136.1 ps (lane stage 6) and hold -42.9 ps. The ECO round (r17e), which repairs on the extracted
parasitics and then routes every net again from its guides (routing the touched nets alone filled the machine's
memory), ended with no routing violation and brings the extracted slack to **setup -37.2 ps and hold -9.9 ps**
(one endpoint), so slack is still the main miss. A `signoff run` subset on r17e agrees: setup -37.2 ps (26
endpoints), hold -12.3 ps at FF (one endpoint), shift-mode setup met, and 67 pins over the slew limit, the worst
at the ECO stage's own scan_out port buffers. Its routing check fails on r17e (31,992 M2 minimum-area and about
14,700 corner-spacing markers): the ECO stage wrote its database after an extraction that drops the router's patch
wires, which `flow/eco.tcl` now avoids (not yet run). No whole `signoff run` has been made on r17: the figures below that name signoff are r15's subset (DRC, LVS, IR drop,
placement, grid, macros, power, corners and parasitics passed there; runs/r15_outline_grid_gate_copies.rst), and
the last whole `signoff run`, recorded in `runs/signoff.csv`, is still r10's. Every figure below names the run or
check that produced it. The figures of this README come from commit `4a0f69e` and its runs; bench, coverage and
mutant figures from CI on that commit unless a row names the RTL of `eafd60a`.

**RTL freeze: commit `eafd60a`, with one change since.** Runs r07 to r16 are built from `eafd60a`. Run r15's clock
report put 66 of the 1,250 port registers outside the 40.7 ps window, all of them the estimate output's `est_data` and
`est_last` registers, which sat behind a clock gate of their own (`u_output_gate`) and arrived up to 61 ps late
after routing. Those registers now load through an enable on the free clock (`rtl/estimate_output.sv`); the bench
passes bit-exact on it (`make bench`). Run r17 on is built from that RTL. Any further RTL change needs a reason from
a report, a review row or a failing test, named in its commit.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk_core` | 1228.8 MHz (813.8 ps) at SS, 0.63 V, 100 C | placed WNS -23.3 ps, TNS -0.36 ns, ideal clocks | r07 |
| Placed slack within 5% of the period | WNS no worse than -41 ps after placement | met: -23.3 ps (-21.3 ps at global placement) | r07 |
| Slack after the clock tree | no negative slack at sign-off | setup +0.1 ps, hold +6.0 ps (placement parasitics); at global routing after its repair -168.6 ps and -61.9 ps (hold buffers of the scan paths on shared nets, see Open) | r17 |
| SRAM clocks | set early at SS, SRAM input hold checked at FF | after the tree 315 to 378 ps at SS, every SRAM input meets hold at FF (worst +9.2 ps); after routing and the ECO round, extracted: 282 to 357 ps, every SRAM input meets hold at FF (worst +9.3 ps, window 3; r15: -15.5 ps at window 2) | r17e (`clock_report.tcl`) |
| Port registers near the clock mean | within 5% of the period (40.7 ps) of the mean register arrival | signoff: 66 of 1,250 port registers outside at SS, worst +60.9 ps (estimate output; r10: 136, +111.6 ps); clock slew 107.5 ps at TT on 27 pins against 60 ps (r10: 161.6 ps on 47). r17e signoff subset: 93 of 1,252 port registers outside at SS, worst +91.3 ps (a lane register on a gate copy); clock slew 76.9 ps at TT on 21 pins; own clock report: 157 outside (116 estimate output, 36 pilot intake) | r15 (signoff), r17e |
| Global routing | no overflow | 0 overflow, 1.253 m of wire (M2 53%, M6 38% of their resources, with 0.6 of M2 kept back) | r17 |
| Detailed routing | no violation | met by the router: 0 after 7 passes (32,892, 4,159, 2,585, 71, 7, 7, 0), 1 h 32 min and 46.6 GB on 14 threads (r15: 1 after 64 passes, 3 h 41 min, 43.3 GB on 10); signoff's routing check fails on r17e, whose ECO stage dropped the patch wires (31,992 M2 minimum-area markers) | r17, r17e (signoff subset) |
| Lane latency | at most 13 cycles, equal for every lane | 12 cycles, asserted in the RTL; CI runs the assertions at 2, 4 and 6 lanes | bench, CI |
| Pass-through latency | exactly 2 cycles | 2 cycles on every cycle of the pass_through run, and on the routed netlist, cycle-exact against the RTL | bench, `make netlist-latency` on r15 |
| Throughput, 273-PRB slot | at most 110,000 cycles at four lanes | 105,238 cycles (bench_slot_cycles) | bench |
| Throughput at 2 and 6 lanes | scales inversely | 210,069 and 79,030 cycles; all nine runs pass at 2, 4 and 6 lanes with the RTL assertions on | `make bench-lanes` |
| Intake rate, lanes idle | one pilot a cycle | 1000 per mille | bench |
| Cells | about 50,000 placed; sign-off allows 1.5 times the limit file's 100,000 synthesized | 123,414 synthesized (r07: 123,018), 144,496 cells after routing with the tree, repair and hold buffers | r17 |
| SLVT share | at most 32% of cells | 10.7% of 145,195 cells after the ECO round (vt_share) | r17e |
| Broadcast and stall fanout | at most 32 loads a register after placement | passed (chain_fanout), and again on the routed database | r07, r15, r17 |
| Scan chains | 17, chain 16 on `clk_ring`, lengths within 10% | 17 chains: 1,009 or 1,010 flip-flops on `clk_core`, 1,021 on `clk_ring`, 1.2% apart; each traced from `scan_in` to its gated `scan_out` | r07 |
| Coverage | 90% of lines and branches | 99.5% of lines, 99.3% of branches (RTL of `eafd60a`); CI passes coverage on `98fd35a` | CI |
| Mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 19 of 20, 3 survivors (below; the same three in CI on `98fd35a`) | CI |
| Bench on RTL | every run bit-exact against the model | 10 of 10 runs pass | CI |
| Setup and hold at SS and FF, both modes | no negative slack | signoff, extracted, no ECO round: setup -115.8 ps (func, SS, 203 endpoints), -3.1 ps (shift, SS, from rst_ring_n; r10 -322.2 ps), hold -40.4 ps (FF, 634 endpoints). r17 extracted, own report: -136.1 ps and -42.9 ps before the ECO round, -37.2 ps (TNS -0.38 ns, lane stage 5) and -9.9 ps (one scan input of window 2) after it | r15 (signoff), r17e |
| Static IR drop | 3% per rail; the block's own budget 1.5% | signoff: VSS 1.29%, VDD 1.54% (r10: 3.05%, 1.81%); VDD is 0.04 points over the block's own budget | r15 |
| DRC, LVS, antennas | clean | signoff: DRC passes (no class beyond a stock block's; r10 had 178 M8.S.1 and 90 V8.S.1-2), LVS passes; antennas: the kit has no antenna rules | r15 |
| Electrical | Liberty's slew and capacitance limits, a buffer at every port | signoff: 67 pins over the slew limit at SS, 66 at TT, 67 at FF (r15: 231, r10: 3,596), worst 0.80 ns at the inputs of the ECO stage's scan_out port buffers; every port buffered by the ECO stage | r17e (signoff subset) |
| Power | reported | 103.0 mW on signoff's workload at TT (60.5 internal, 23.3 switching, 16.6 of it in the clock network, 1.2 leakage; r10: 102.3 mW) | r15 |

## Status

Closed, with the run that shows it:

- Specification (`doc/plan.rst`), interface and registers, integration notes, design review table.
- Bit-exact Python reference model and the six generated bench cases.
- RTL of every unit at full size, four lanes, with the 2- and 6-lane builds passing the same bench.
- Self-checking testbench: ten runs, bit-exact, each reset alone in mid-traffic, stalls, errors (CI). The signoff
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
- The whole `signoff run` of both modes on run r10's routed database, GDS and netlists, recorded in
  `runs/signoff.csv` (verdict below). Passing there: lock, design, bench, coverage, mutants, size, gatesim (the
  synthesized and the final netlist), equiv, structure, crossings, placement, macros, grid, antenna, power,
  corners, parasitics, sdc, constrained, exceptions and goals; `--only rtl` passes as well with the 14 RTL
  registers that synthesis left out listed under `[[retimed]]` in `signoff/hanoi_chest.toml`. Excerpts in
  runs/r10_first_full_pass.rst.
- Own scripts on the routed database of run r10 (`make signoff` runs them after the sign-off command): scan shift
  through all 17 chains, the four-state reset simulation, the netlist latency simulation (lane latency and the
  pass-through's two cycles, cycle-exact against the RTL), chain fanout, SLVT share, stage slack on extracted
  parasitics, the floorplan and scan targets, and the clock report (insertion delay, skew, port registers, SRAM
  hold at FF, utilization).
- Hand-off views (`make views`, one OpenROAD session a corner, without input drivers) and their read-back
  (`make views-check`): on run r10 the abstract's size, all 1,316 RTL port bits on the abstract and both timing
  models, and the models' setup and hold at the port registers (within 0.01 ps of the block's own timing) pass;
  see Open for clock-to-output. The integration notes (`doc/integration.rst`) carry r10's figures.
- Timing repair stages: repair on global-route parasitics (`flow/global_route.tcl`) and a scripted ECO stage on the
  routed database with extracted parasitics read per corner (`make eco`, `flow/eco.tcl`), which `make final` reads.
- RTL freeze at `eafd60a`, with the one change above.

Open (every sign-off miss stands in `signoff/pending` with its figure):

- Sign-off: the last whole run (r10) failed; r15's subset left slack, clocks, electrical and routing open, and no
  `signoff run` has been made on r17 yet. Every miss stands in `signoff/pending` with r15's figure, and r17's
  own figures beside it where r17 measured them.
- Timing: r17e, extracted after the ECO round: setup -37.2 ps (TNS -0.38 ns; lane stages 5, 6 and 8 at -37.2,
  -24.4 and -0.5 ps, the estimate output -18.5 ps, the offset unit -17.4 ps) and hold -9.9 ps at one scan input of
  window 2. Before the round (r17): -136.1 ps and -42.9 ps. Global routing's repair had reached -0.05 ps of setup,
  but its hold repair (63 minutes) and the tree's 11,504 hold buffers sit on nets that a flip-flop's QN shares
  between the next stage's logic and the next scan input: on the worst path a BUFx2 hold buffer cost 195 ps, and
  the stage ended at -168.6 ps. The scan inputs' hold fixes need a branch of their own.
- ECO stage: its repair estimate (+0.6 ps) was 38 ps optimistic against the extraction after its routing. Routing
  only the touched nets found no violation in the first fifth of the router's first pass but took the machine's
  47 GB by then, and was stopped (r16's attempt on r15 had also filled the memory, with 2.4 million violations), so
  the stage routes every net again from its guides: 1 h 42 min on r17 at 46.6 GB, no violation. A flavour-only ECO
  was tried and dropped in r15: after `replace_cell` on the SPEF-annotated block the session's slack could not be
  trusted (runs/r15_outline_grid_gate_copies.rst).
- Clock tree: the gate balancing now settles (r17: 192, 75, 31, 27 and 18 gates moved), but 157 port registers lie
  outside the 40.7 ps window after routing and the ECO round (r17e; r15: 73). The estimate output's registers, now on the free clock, hang
  on leaf buffers whose driver stands 50 to 90 um away (about 90 ps for that level); the pilot intake's hang on
  gate copies left early. Cutting gate groups by span alone (184 copies) gives each lane 13 to 30 gate copies,
  whose spread makes hold misses on functional paths too.
- Scan ports: the chains are stitched after the port buffers are placed, so 20 or 21 scan ports meet logic without
  a buffer until the ECO stage buffers them (r17: 20, among them `scan_en`).
- Detailed routing: met in r17 by the router (no violation after seven passes, 1 h 32 min on 14 threads), but at
  46.6 GB, over the 40 GB aim, with the machine's swap in use. M2 holds 56% of the first pass's violations although
  global routing left it 18% less wire, so they lie where cell pins meet the M2 rails, not in the through traffic.
- Power grid: closed for sign-off in r15 (DRC and IR pass); VDD's 1.54% is 0.04 points over the block's own budget.
- Electrical: 67 pins over the slew limit at SS in r17e's signoff subset (r15: 231, r10: 3,596), the worst at the
  ECO stage's scan_out port buffers (0.80 ns at their inputs), which it inserted after its slew repair; the stage
  now repairs after inserting them, not yet run. The scan enable tree is repaired since the
  flow reads the test controls free.
- Views read-back: the timing models' clock-to-output at the port registers reads up to 11.7 ps (SS) and 5.3 ps
  (FF) later than the block's own timing, so `make views-check` fails on r10; the cause is not found.
- The design has about 123,000 cells against the plan's 50,000. Each filter lane alone is about 13,500 cells. Two
  lanes would come nearest 50,000 cells but miss the throughput goal, so the lane count stays at four.
- `make signoff` has not been run as one command from a clean checkout. r17's stages took 3 h 38 min on this
  machine (synthesis to the tree 33 minutes, global routing and its repair 85, detailed routing 92, final 7), and
  its ECO round 1 h 53 min, so the flow alone takes the 5 h 30 min aim before the sign-off run (81 minutes on r10's
  database).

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

CI passed in 16 min 19 s (979 s) on a clean clone of commit `839d0fd` (`.ci/run`, empty HOME), inside the aim of
20 minutes. The time of each part was last measured on commit `4a0f69e`, where CI took 24 min 22 s on another
machine: the flow through global placement (synthesis, floorplan, scan stitching, timing- and routability-driven
global placement) set that time at 21 min 7 s; the sign-off RTL checks (6 min 9 s) and the assertion bench (2 min
53 s) ran in the same time, and the checks on the placed database added about 3 minutes (supply 3 s, flow checks
70 s, `signoff --early` 134 s and the bad inputs 183 s, side by side). No check was weakened to save time; the
flow through global placement remains the part that sets CI's time.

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
