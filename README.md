# Hanoi-ChEst

Hanoi-ChEst is the multi-TRP DMRS channel estimator of an NR handset modem, built as one flat ASAP7 hard macro,
`hanoi_chest`, clocked at 1228.8 MHz. It takes a slot descriptor and one pilot a cycle, descrambles, derotates and
despreads the pilots of two CDM groups on up to two transmission points, tracks each point's timing and frequency
offset, filters the estimates with four filter lanes (8-tap frequency filter and two-symbol time filter) and returns
them on a 128-bit stream to the equalizer. It also carries the 512-bit demapper-to-equalizer bus through two register
stages and is configured over an 8-bit daisy-chained ring. Seven SRAM macros hold the pilot windows, the coefficient
bank and the estimate buffers.

![Layout](runs/layout.png)

Detailed placement of run r07: SRAM macros dark grey, filter lanes blue, pilot windows green, intake and tracking
orange, sequencer and coefficient path purple, estimate output red, ring node teal, pass-through stages in their two
grey columns, cells of other units light grey.

The design is **not signed off**. Run r08 (RTL of commit `eafd60a`, flow of commit `8987928`) rebuilt the block
from a clean flow folder through placement, the clock tree and global routing without overflow, and its detailed
routing finished a first pass with 32,797 violations, most of them M2 end-of-line keep-outs at the cells' pins,
and was stopped in its second pass.
With global-route parasitics its timing reads -271.0 ps setup and -184.7 ps hold, because long nets of the gated
lane clocks carry far more wire than the tree's estimate (runs/r08_first_routed_pass.rst). Run r09 (flow of commit
`5ce9f5b`) hangs each clock buffer on the nearest driver of the level above: after the tree setup -5.3 ps and hold
-1.2 ps, but with global-route parasitics still -254.1 ps setup and -126.2 ps hold (runs/r09_clock_reparent.rst). No GDS, hand-off view or
whole sign-off run exists yet. Every figure below names the run or check that produced it; bench, coverage and
mutant figures come from the RTL of `eafd60a`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk_core` | 1228.8 MHz (813.8 ps) at SS, 0.63 V, 100 C | placed WNS -23.3 ps, TNS -0.36 ns, ideal clocks | r07 |
| Placed slack within 5% of the period | WNS no worse than -41 ps after placement | met: -23.3 ps (-21.3 ps at global placement) | r07 |
| Slack after the clock tree | no negative slack at sign-off | setup -3.5 ps, hold -94.2 ps at five scan inputs of the estimate output (placement parasitics); with global-route parasitics setup -271.0 ps and hold -184.7 ps, set by the lane clocks' long nets; not signed off | r08 |
| SRAM clocks | set early at SS, SRAM input hold checked at FF | arrivals 333 to 370 ps at SS against a target of 341 ps (ungated register mean less 30 ps); every SRAM input meets hold at FF after the tree, worst +9.4 ps (placement parasitics) | r08 |
| Port registers near the clock mean | within 5% of the period (40.7 ps) of the mean register arrival | 166 of 1,241 port-path registers outside, 131 of them the estimate output's outputs (up to +164 ps) | r08, `clock_report.tcl` after the tree |
| Global routing | no overflow | 0 overflow, 1.30 m of wire; half of M2 and 35% of M3 are kept from the global router, which fills 49% of the M2 left | r08 |
| Detailed routing | no violation | 32,797 after the first pass (82 minutes, 41.5 GB peak on 6 threads), 21,000 of them on M2; stopped in the second pass | r08 |
| Lane latency | at most 13 cycles, equal for every lane | 12 cycles, asserted in the RTL (`make bench-lanes` runs the assertions) | bench |
| Pass-through latency | exactly 2 cycles | 2 cycles on every cycle of the pass_through run, and on the placed netlist | bench, `make netlist-latency` |
| Throughput, 273-PRB slot | at most 110,000 cycles at four lanes | 105,238 cycles (bench_slot_cycles) | bench |
| Throughput at 2 and 6 lanes | scales inversely | 210,069 and 79,030 cycles; all nine runs pass at 2, 4 and 6 lanes with the RTL assertions on | `make bench-lanes` |
| Intake rate, lanes idle | one pilot a cycle | 1000 per mille | bench |
| Cells | about 50,000 placed; sign-off allows 1.5 times the limit file's 100,000 synthesized | 123,018 synthesized, 122,965 placed logic cells (taps aside) | r07 |
| SLVT share | at most 32% of cells | 11.0% (chain_fanout and vt_share checks) | r07 |
| Broadcast and stall fanout | at most 32 loads a register after placement | passed (chain_fanout) | r07 |
| Scan chains | 17, chain 16 on `clk_ring`, lengths within 10% | 17 chains: 1,009 or 1,010 flip-flops on `clk_core`, 1,021 on `clk_ring`, 1.2% apart; each traced from `scan_in` to its gated `scan_out` | r07 |
| Coverage | 90% of lines and branches | 99.5% of lines, 99.3% of branches | CI |
| Mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 19 of 20, 3 survivors (below) | CI |
| Bench on RTL | every run bit-exact against the model | 9 of 9 runs pass | CI |
| Setup and hold at SS and FF, both modes | no negative slack | not run: no routed database yet | |
| Static IR drop | 3% per rail | not run | |
| DRC, LVS, antennas | clean | not run | |

## Status

Closed, with the run that shows it:

- Specification (`doc/plan.rst`), interface and registers, integration notes, design review table.
- Bit-exact Python reference model and the six generated bench cases.
- RTL of every unit at full size, four lanes, with the 2- and 6-lane builds passing the same bench.
- Self-checking testbench: nine runs, bit-exact, each reset alone in mid-traffic, stalls, errors (CI).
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
- `signoff run --only size,structure,crossings` passes on run r07's netlist after the clock tree, with the crossing
  entries of `signoff/hanoi_chest.toml`, and `--only gatesim` passes all 36 runs on run r07's synthesized netlist
  and on its netlist after the clock tree.

Open:

- Clock tree: run r08 clocks the SRAMs through buffers of their own (`flow/macro_clocks.tcl`), 333 to 370 ps at SS,
  and every SRAM input meets hold at FF after the tree; `flow/clock_balance.tcl` brings the gated groups to the
  ungated registers. The register arrivals still spread over 225 ps, 166 port-path registers lie outside the
  40.7 ps window around the mean, and some upper tree buffers stand up to 148 um from their sinks: lane 0's
  gated clock has a level-3 net whose driver is 70 um from its leaf buffers, and with global-route parasitics that
  net alone makes the -271.0 ps setup and -184.7 ps hold. The tree needs a structure of its own: each buffer hung
  on the nearest driver of the level above (run r09: global-route setup -254.1 ps, hold -126.2 ps, so only part of
  the gap), a trunk per region, clock nets estimated during the tree stage as they will route, and the estimate
  output's leaves moved early.
- Detailed routing: r08's first pass left 32,797 violations (r04: 39,486), 10,104 of them M2 end-of-line keep-outs
  at cell pins although global routing left M2 half free. The first pass takes 82 minutes and 41.5 GB on 6
  threads and the second about 90, so the run was stopped; routing waits for timing that is nearly met at global
  routing. A site of padding in detailed placement could not legalize the fenced pass-through stages. Then the GDS, the hand-off views and the whole `signoff run` of both modes, the routed-netlist latency
  and scan shift simulations, and R7 of the design review after routing.
- Timing repair after routing: global routing no longer repairs timing (r07's repair on global-route parasitics
  began at -306.5 ps and did not finish); the routed database is to be repaired by a scripted ECO stage on
  extracted parasitics, which is not written yet.
- RTL freeze: not declared, since the runs above may still ask for RTL changes.
- The design has about 119,000 cells against the plan's 50,000. Each filter lane alone is about 13,500 cells. Two
  lanes would come nearest 50,000 cells but miss the throughput goal, so the lane count stays at four.
- The signoff bench builds without Verilator's `--assert`, so the RTL's assertions (lane latency, window collisions,
  the carry-sum and adding_x checks) run only in `make bench-lanes`, which is not part of CI.
- No directed test yet for a tracker update meeting three slots in flight (the per-point registers make it
  impossible by construction, but no run shows it).

Mutant survivors (signoff `mutants` on the RTL of `eafd60a`):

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

It checks that the generated files are current, runs the reference model's own checks, runs
`signoff run signoff/hanoi_chest.toml --only lock,design,bench,coverage,mutants`, runs the flow through global
placement (scan chains included), the floorplan, scan and supply checks and their bad inputs, and
`signoff run --early` on the placed database.

| Target | What it does |
|---|---|
| `make bench` | lock, design and bench checks of `signoff` on the RTL |
| `make mutants` | the bench against the drawn mutants |
| `make bench-lanes` | the bench with the RTL's assertions on the 2-, 4- and 6-lane builds |
| `make four-state` | Icarus simulation: no control output unknown after each reset, and its bad inputs |
| `make synth`, `floorplan`, `global_place`, `place`, `cts`, `grt`, `route`, `final`, `gds`, `views` | the flow, stage by stage, each saving its database under `build/flow`; a stage is redone when its inputs' content changes |
| `make flow_checks` | chain fanout, SLVT share, worst slack per pipeline stage, floorplan and scan targets on `FLOW_CHECK_DB` |
| `make scan-shift` | shift simulation through all 17 chains of `SCAN_DB` |
| `make netlist-latency` | the RTL against the netlist of `NETLIST_DB`, cycle by cycle, on two bench cases |
| `make clock_report` | insertion delay and skew per clock, and utilization, of `CLOCK_DB` |
| `make signoff` | the flow to GDS and the hand-off views, the whole `signoff run` with `--record`, and the own scripts |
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
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | ORFS configuration, synthesis, floorplan, power grid, scan, clock tree and view scripts |
| `scripts/` | own checks, simulations and generators |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | table of runs and a record of each run that decided something |
