r17f: ECO round on run r17 with repair on global-route estimates (routing cut off)
==================================================================================

Run r17f is the ECO stage of commit ``168fc41`` (``make eco``, ``flow/eco.tcl`` and ``flow/eco_unhold.tcl``) on a
copy of run r17's routed database, with the RTL of ``98fd35a``. Its repair ran to the end and its figures are below;
the machine was shut down during the round's detailed routing, and its folder was gone on the next machine, so the
round has no routed or extracted result. Nothing below has been signed off, and every repaired figure is the
resizer's estimate.

Command, in a folder copied from r17's routed folder with the ECO and final files removed::

    make eco FLOW_WORK=<copy of r17's folder> FLOW_THREADS=14 -o <that folder>/results/asap7/hanoi_chest/base/5_route.odb

Why the stage changed
---------------------

Run r17e's repair read +0.6 ps of setup and the extraction after its routing read -37.2 ps. Its log showed why:
every net that repair changed had lost its extracted parasitics and had no estimate behind it, so the resizer timed
it as bare pins (EST-0027, "using wire load models"; the platform has none). On r17e's worst path four of the seven
hold buffers were the ECO stage's own (their instance numbers lie above the highest of r17's database), each judged
without its wires.

Trials on r17's routed database (ad-hoc scripts in a copy of the folder, repair only, no routing), setup at SS and
hold at FF, in picoseconds:

.. list-table::
   :header-rows: 1

   * - Trial
     - Parasitics of changed nets
     - Moves
     - Setup
     - Hold
   * - 1
     - none (as in r17e)
     - sizing
     - +20.2
     - not kept
   * - 2
     - global-route estimates under the extracted ones
     - hold buffers removed where they cost setup, then sizing
     - -33.3
     - +10.0 (225 hold buffers)
   * - 3
     - the same
     - hold buffers removed, then sizing, pin swaps, buffer removal and insertion; hold repair keeping 20 ps of setup
     - -24.3
     - -26.4 (3 hold buffers)

Trial 1's +20.2 ps came from the same missing wires as r17e's +0.6 ps. With estimates behind the changed nets the
buffer moves, which had stopped on a routed net (RSZ-0074) or crashed (signal 11) in runs r15 to r17e, ran to the
end and gained 9 ps over sizing alone. The stage of ``168fc41`` therefore reads the extracted parasitics over
global-route estimates, removes surplus hold buffers first (``flow/eco_unhold.tcl``), repairs setup with all five
moves at a margin of 20 ps, and repairs hold with no setup margin.

The worst path before repair
----------------------------

On r17's extracted database (setup -136.1 ps, lane stage 6) the worst path ran from a flip-flop's QN through two
hold buffers (``hold28571``, ``hold28042``) that fed both the next scan input (hold slack 9.6 ps) and the
functional load (setup -136.1 ps, hold +103.7 ps). The hold buffers belong to the scan input, but they sit on the
net that the functional path shares. ``flow/eco_unhold.tcl`` removes such a buffer when one of its loads misses
setup and every load keeps at least 15 ps of hold without the buffer's fast delay.

The round
---------

The first attempt stopped with signal 8 in the detailed placer's legality check while ``insert_buffer`` placed the
first port buffer; a ``repair_design`` ahead of the port buffers sets up the placer's grid, and the second attempt
ran. ``checks/eco_timing.txt`` of the second attempt, as read during the run (steps in wall time):

::

    round 1 before slow setup_wns_ps -136.1 setup_tns_ps -3867.2
    round 1 before fast hold_wns_ps -53.6
    round 1 step extract_input           155 s
    round 1 step repair_design            33 s
    round 1 ports_buffered 20
    round 1 step repair_ports             32 s   (28 buffers on 9 nets)
    round 1 unhold_removed 10 unhold_moved 0
    round 1 step repair_setup             93 s   (317 cells resized, 21 buffers inserted, 1 removed)
    round 1 step repair_hold              38 s   (3 hold buffers; RSZ-0064)
    round 1 repaired slow setup_wns_ps -24.3 setup_tns_ps -120.1
    round 1 repaired fast hold_wns_ps -15.9
    round 1 cells_added 735 cells_changed 277 nets_rerouted 145256

The repaired estimate's worst setup endpoint was ``gen_lane[0].u_filter_lane/stage6_accumulators[33]`` and its one
hold endpoint below zero ``gen_lane[0].u_filter_lane/stage5_products[114]/D``. The hold repair had no setup margin
to spend on that endpoint. Against trial 3, hold repair without a setup margin took hold from -26.4 ps to -15.9 ps
at the same setup.

Detailed routing (every signal and clock net from its global route) reached 80% of its first pass with 17,527
violations after about 20 minutes (r17e: 32,909 at the end of its first pass), at 46 GB of the machine's 47 GB.
The machine was then shut down.

What follows
------------

- The same stage on the next full run, to its extracted figures.
- The stage extracted its input in the same session as its repair, so the router met a database whose wires had lost their patch
  wires (``signoff``'s routing check on r17e names extraction as the cause). With every net routed again that does
  not matter; for routing the touched nets alone it does, and ``flow/eco_extract.tcl`` now extracts the input in a
  session of its own.
- The hold buffers that a scan input and a functional load share are the pattern behind the worst paths of r17;
  the hold fix of a scan input belongs on a branch of its own.
- The estimate output's 128 data registers take their clock 401 to 420 ps at SS against a register mean of
  367.4 ps (r17e): their leaf buffers stand at x = 294 to 313 um, 60 to 70 um from the level that drives them.
