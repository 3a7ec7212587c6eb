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

The design is **not signed off**. The RTL of commit `eafd60a` (run r07) is placed within 5% of the period at SS and has gone
through the clock tree and global routing without overflow. The first detailed routing was made on run r04 (RTL
`426f4c7`) and stopped in its second pass with 39,486 violations left by the first. No GDS, hand-off
view or whole sign-off run exists yet. Every figure below names the run or
check that produced it; bench, coverage and mutant figures come from the RTL of `eafd60a`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk_core` | 1228.8 MHz (813.8 ps) at SS, 0.63 V, 100 C | placed WNS -23.3 ps, TNS -0.36 ns, ideal clocks | r07 |
| Placed slack within 5% of the period | WNS no worse than -41 ps after placement | met: -23.3 ps (-21.3 ps at global placement) | r07 |
| Slack after the clock tree | no negative slack at sign-off | setup -40.9 ps and hold -26.7 ps, both at estimate buffer inputs; not signed off | r07 |
| Global routing | no overflow | 0 overflow, 1.32 m of wire, M2 kept half free for the detailed router | r07 |
| Detailed routing | no violation | 39,486 after the first pass, mostly M2 end-of-line and spacing; stopped | r04 |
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
- `signoff run --only size,structure,crossings` passes on run r07's netlist after the clock tree, with the crossing
  entries of `signoff/hanoi_chest.toml`, and `--only gatesim` passes all 36 runs on run r07's synthesized netlist
  and on its netlist after the clock tree.

Open:

- Clock tree: the stock tree put the 76 clock gates on a tree of their own and left the gated groups up to 190 ps
  behind the ungated registers (run r04). `flow/clock_balance.tcl` moves the gates to other tree nets; on run r07
  repair then reached -40.9 ps setup and -26.7 ps hold, both at the estimate buffers, but the register arrivals
  still spread over 225 ps and the macros' over 283 ps. The tree needs a structure of its own before sign-off.
- Detailed routing: run r04's first pass left 39,486 violations, most on M2, after 78 minutes at a 41 GB peak, and
  the run was stopped in its second pass. Run r07's global routing now keeps half of M2 and 35% of M3 free, without
  overflow, but with global routing parasitics its repair began at -306.5 ps (lane accumulators) against -40.9 ps
  before, and had not finished; its detailed routing has not been run. Then the GDS, the hand-off views and the whole `signoff run` of both modes, the routed-netlist latency
  and scan shift simulations, and R7 of the design review after routing.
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
