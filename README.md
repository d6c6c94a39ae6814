# Serandite-CWS

Serandite-CWS is the AV1 compound-mode search engine of an encoder's
inter-prediction stage. For every two-reference block of 8x8 to 16x16 it scores
all 36 compound candidates (average, distance-weighted, the two DIFFWTD_38
masks and 16 wedges in both signs) by 4x4 Hadamard SATD plus a programmed rate
cost, and returns the cheapest on a 64-bit result stream. It is built on ASAP7
at 1.121 GHz as a top level, `cws_top`, around four copies of one hardened
partition, `cws_partition`, each with 16 blend lanes and six 64x256 SRAMs; the
top holds the stream distributor, the batch sequencer, the wedge codebook in
three 256x128 SRAMs, the result collector and the APB registers.

![cws_partition after routing](runs/pictures/cws_partition_route.png)

The design is **not signed off**. `cws_partition` is: rebuilt from an empty
build folder by `make signoff` (run t09), its full `signoff run` gives
`SIGNOFF PASS` (run p06, which repeats p05 to the picosecond). The top was
rebuilt in the same run with its new grid and clock feed, routed clean and
closed by its ECO. Its sign-off run after the ECO's clock trims (run t10)
passes timing in both modes at every corner (setup +0.6 ps, hold +5.8 ps at
FF), the drop (1.38% on VSS against the top's 1.6% share), clocks, drc, lvs
and levels, and fails on one check only: at SS four pins of one codebook
broadcast net see up to 332 ps of slew against 320, and the output port
`apb_prdata[12]` 320.6 ps. Among the project's checks, the spine's
clock skew (127.2 ps against 100), flat timing across the levels and the
broadcast budget are still over. Each miss is listed in `signoff/pending`
with its figure and cause, and `runs/t09_signoff.rst` gives the runs. The RTL
is frozen at commit `befe5fc`.

## Targets and results

Figures name the run that gave them (`runs/table.rst`); p06 and t09 are one
`make signoff` from an empty build folder at commit `e641a42`, and t10 is the
top's closing ECO of commit `e8e9e72` run again on t09's routed top, with its
sign-off run and every project check. Timing is sign-off's,
with extracted parasitics, 5% OCV, 10% on the SRAMs and 27 ps of setup
uncertainty. Figures that rest on the typical-only SRAM views (power, IR drop,
paths through an SRAM) are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 0.892 ns (1.121 GHz) | partition met, +19.96 ps at SS; top met, +0.6 ps at SS | p06, t10 |
| setup and hold, both modes, SS and FF | met with 5% OCV | partition met: setup +19.96 ps, hold +11.8 ps at SS and +6.8 ps at FF; top met in both modes: setup +0.6 ps at SS, hold +28.5 ps at SS and +5.8 ps at FF; flat timing across the levels: setup -40.2 ps at SS on one clock-gate enable (`m_axis_tready` to `u_collector/u_gate_out`), +0.6 ps on the next endpoint, hold +5.8 ps at FF | p06, t10 |
| throughput | at least 1,777 pixels per 1,000 cycles | 1,777.8 (workload run) | f01 |
| result latency | at most 16 cycles from the last candidate read | 12 to 15 edges from the bank read and 13 to 16 from the codebook read, partitions 0 to 3 (`scripts/result_latency.py`, frozen RTL) | f03 |
| codebook broadcast | one cycle, wire and buffers only | 112 bits to each partition through 2 to 6 buffers or inverters with even inversion; at most 546.0 ps from the register's clock pin to `u_partition1/wedge_mask[80]` against 540 ps, every other bit within 492.1 ps (`scripts/broadcast.tcl`, routed top) | t10 |
| SLVT share | at most 35% of cells at each level | partition 23.2%, top 4.9% of its own cells, 20.6% over the whole (`scripts/slvt_share.tcl`) | p06, t10 |
| static IR drop | at most 3% at 1.25 times peak load | partition 0.38% (VDD) and 0.42% (VSS); top alone 1.07% (VDD) and 1.73% (VSS), and with each partition's own drop added 1.35% (VDD) and 2.15% (VSS) at `u_partition2`; sign-off reads 1.38% at peak load against the top's 1.6% share (`scripts/ir_maps.py`; estimates: typical-only SRAM views) | p06, t10 |
| SRAM power | 4 mW per 64x256 and 5 mW per 256x128 at full rate | 4.005 mW each 64x256, 5.005 mW each 256x128 (`scripts/sram_power.py`) | p06, t10 |
| clock skew and insertion | own targets: skew at most 100 ps; partitions within 50 ps of the spine | partition 67.0 ps at SS, port registers within 42.0 ps (sign-off, 44.6 allowed); top: spine skew 127.2 ps at SS (489.3 to 616.4 ps), insertion 515.6 ps (mean); partitions +24.6 to +40.4 ps from the spine's mean by the middle of their register range; top port registers within 41.3 ps (sign-off) | p06, t10 |
| scan | every flop but the reset synchronisers on a chain, at most about 1,000 a chain | 40 chains flushed on both final netlists: partitions 8 of 487 or 488 each, top 6 `clk` chains of 562 or 563 and 2 `pclk` chains of 379, 19,732 scan flops | t10 |
| partition cells | about 26,000 (limit 52,000) | 30,316 after synthesis, 36,520 placed | s01, p04 |
| top cells | about 14,000 of its own (limit 28,000) | 14,857 after synthesis, 24,044 routed | t10 |
| partition outline | about 1.6:1 at 53%; die at most 27,600 um2 (goal frozen with the RTL) | 203.0 x 127.4 um core, 1.57:1, 52.5% at the floorplan, 55.1% routed; die 207.36 x 131.76 um, 27,322 um2 | p04, p05 |
| monitor keep-out | 8 x 8 um, no cells, no M1 to M4 routing | no cell and no M1 to M4 shape inside | p04 |
| top die | from the partition outline, the spine and the channels | 432 x 356 um: two partitions (207.36 um) and a 10 um channel need 424.72 um across, two rows (131.76 um) and a 90 um spine need 353.52 um, and the rest goes to edge channels of 3.6 and 1.2 um (specification, the top) | t01 |
| channels | at most 12 um | widest 9.94 um, no cells | t03 |
| coverage | 90% of lines and branches | top 100% of lines, 282 of 285 branches; partition 100% and 48 of 49 | f03 |
| mutants | 26 of 30, and 14 of 20 in control | top 29 of 30 and 20 of 20; partition 28 of 30 and 19 of 20 | f03 |

## What is closed and what is open

Closed in this state of the repository:

- the specification, the interface, the integration notes (now with the
  placement of the partitions, the bump and grid plan with strap currents, the
  port budgets of both levels and the timing models) and the review table;
- the Python reference model and the bench data it generates;
- the RTL of both levels at full size, frozen at commit `befe5fc` (run record
  f03); later RTL or test changes go in as a patch under `eco/` that make
  applies to a copy, with its own sign-off configuration;
- the testbench written from the specification, with coverage and mutants at
  both levels;
- constraints for both modes and both levels, with the scan ports' budgets
  shared between the levels (specification, port budgets across the levels);
- `cws_partition` signed off: rebuilt from the sources, its routing repeats
  p03's exactly at the pinned thread count, and its closing ECO keeps the
  router's patches and every wire in the GDS (run p05, `SIGNOFF PASS`,
  repeated from an empty build folder in p06);
- `make signoff` from an empty build folder, both levels to GDS with their
  closing ECOs and sign-off runs (run t09, 2 h 57 min);
- `cws_top` routed clean on the new grid, its closing ECO routed clean, and
  its sign-off run passing timing in both modes at every corner, the drop
  (1.38% on VSS against the 1.6% share, was 3.95%), clocks (port registers
  within 41.3 ps, clock pins within 52.7 ps at TT), drc, lvs, routing,
  equivalence, crossings, levels and the bench on the final netlist (t10);
- the project's own checks, each seen to fail on a planted fault; flat timing
  times every register in shift mode and now lists the ten worst setup and
  hold endpoints of each mode and corner; `make views` builds the hand-off
  views (run on t10's databases).

Open, each listed in `signoff/pending`:

- slew at the top: four pins of the broadcast net `wedge_mask[80]` (driven
  by `u_codebook/_450_`, an INVx1) see up to 332.3 ps at SS and the port
  `apb_prdata[12]` 320.6 ps, against 320. The closing ECO's repairs time
  changed nets by estimate, and these go over only on their routed wires. A
  second ECO stage that sized the two drivers up found them, but its
  detailed route stuck at 100 spacing markers (t11);
- the spine's clock skew by the project's check: 127.2 ps at SS against 100
  (t10). The reset synchronisers' new leaf, which brought the port
  registers within budget, loads a shared branch and made the leaves behind
  it 25 ps later (t09 had 101.8 ps);
- flat timing across the levels: setup -40.2 ps at SS on one endpoint, from
  `m_axis_tready` to the clock gate of the collector's output stage (t10).
  The top's own sign-off meets it, but flat timing counts the port budgets
  from a clock pin nearest the mean of all registers, the partitions'
  included, which arrive later on average than the spine's;
- the codebook broadcast to `u_partition1` takes 546.0 ps on
  `wedge_mask[80]` against 540, on the same slow net as the slew miss;
- release 1.0 has not been made: it needs both levels to pass.

Known weaknesses found by the mutation runs and by reading the design:

- the partition clamps a forward weight above 16 that the top has already
  clamped, so mutants of that clamp cannot be seen from the ports;
- the top does not read the partitions' `result_slot`, so its mutants survive;
- the partition writes a block's forward weight only on tile 0 of prediction 0,
  but the top sends the same weight on every beat, so a mutant that writes it
  on every beat is not seen;
- the specification sizes the cost at 24 bits, but no block can exceed a cost
  of 1,113,087 (the tile SATD is at most 16 times the residuals' 2-norm), so
  bits 21 to 23 are always zero;
- the 8-lane build is a functional build only: its second-half SATD stage
  does not meet 0.892 ns.
- the reset_apb run does not see a design that clears the staged rate set at
  the same edge as the commit request, because the core copies the frozen set
  as soon as it sees the request; the ordering of the two clears on `presetn`
  is therefore held by the RTL alone, not by a test.
- the four-state reset simulation of the netlists checks the ports, the
  register reads and the control registers, but does not score a block: on
  the netlist the unselected wedge-mask register turns candidates 0 to 3
  unknown by gate-level pessimism, while the RTL gives a known result;
- the scan flush does not check that each chain stays in one clock domain;
  the stitching script keeps them apart, and the floorplan check traces the
  chains but not their clocks;
- the result latency is counted to the edge that puts the beat on `m_axis`;
  counted to the handshake edge it would be one more;
- at the top, the IR map adds each partition's own worst drop to the drop
  at its terminal, an estimate rather than a flat analysis; sign-off's
  voltage table gives each partition one terminal, in its middle, and how
  the analysis spreads a partition's current over its supply pins has not
  been read;
- the project's clock check judges each partition by the middle of the
  register range that its timing view gives, not by the mean, so it does
  not show that the partitions' registers arrive later on average than the
  spine's, which flat timing's port reference does show (t10);
- the partition's timing views carry a late and an early clock-to-output arc
  in two modes of one mode definition, which OpenSTA times both; no other
  Liberty reader has been tried.

## Tools

The project needs these installed tools:

- `signoff` (version 1.6), the sign-off command. Only its `SIGNOFF PASS` is
  sign-off. The project does not copy, wrap or test its checks.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform,
  Yosys with `read_slang`, Verilator 5, Icarus Verilog and KLayout.
- Python 3.11 with numpy and pytest (CI installs pytest).

`signoff/pending` lists every check that does not pass yet, with its figure.
`runs/signoff.csv` holds the recorded figures of sign-off runs and is written
by `signoff run --record`.

## Test command

    make test

`.ci/run` runs it on every landing. It runs three groups side by side, each
printing its time: the model's tests, the check of the generated bench data
and `signoff run --only lock,design,bench,coverage,mutants` at both levels;
the tie rule on the 8- and 32-lane builds (`scripts/lanes_ties.sh`); and
`cws_partition` through global placement with the flow's own constraint,
macro and supply checks, `signoff run --early` on the placed partition and on
the top's synthesised netlist, and the floorplan and scan targets of the
placed partition (`scripts/check_floorplan.tcl`, with its own planted-fault
test). From a clean clone with an empty build folder and an empty HOME, the
whole run took 22 minutes on an earlier machine otherwise idle (the flow group
1,341 s, the function group 494 s and the lane builds 118 s), and CI's run on
the last landing took 1,107 s, within the 20 minutes aimed at. On the
machine of runs t09 and t10 a clean clone took 13 minutes (the flow group
792 s, the function group 355 s and the lane builds 87 s).
The flow group is most of it: the partition's placement and the top's
partition views, whose three corners now run side by side and each measure
every check arc and every output again (5.3 minutes for all three on the
placed partition).

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification, interface, integration notes, design review table |
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the SRAM models |
| `tb/` | the top-level testbench, the four-state reset bench and the latency monitor |
| `model/` | the Python reference model, the wedge codebook and the generator of `tests/cases/` |
| `tests/` | generated bench data (`tests/cases/`) and planted faults (`tests/faults/`) |
| `constraints/` | SDC for both levels and both modes |
| `flow/` | the Tcl flow library and each level's setup, floorplan, grid, placement, scan, clock tree and routing files, driven by make over ORFS |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | the project's own checks |
| `runs/` | the table of runs, run records and layout pictures |

`make` targets: `test` (what CI runs), `model`, `cases`, `flow-partition`,
`flow-top`, `signoff-early`, `floorplan-check`, `lanes`, `release`, `views` (the
hand-off views of both levels from their final databases, into
`build/views`), `checks` (every project check on the final databases and
sign-off runs), and `signoff`, which builds both levels from the sources to
GDS, each level's closing ECO included, runs `signoff run` on each and the
project's checks. The levels overlap: the top is placed while the partition
is routed, routed while the partition has its closing ECO and its sign-off
run, and the checks of the layouts run beside the top's sign-off run. It
took 2 h 57 min from an empty build folder on a 15-core machine (run t09)
and runs outside CI. Each level's sign-off run writes its figures to
`runs/signoff.csv` (`--record`). `make release` runs `make signoff`, then
`make views`, then `signoff run --release` at both levels into
`build/release/`. `make check-tests` runs each project check's
planted-fault test. Build outputs go to `build/`.
