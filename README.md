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

![cws_top after routing and its closing ECO, run t26, signed off; release 1.3](runs/pictures/cws_top_route_t26_vt.png)

## Release 1.3

Release 1.3 changes `cws_top` alone. The partition's sources are release
1.2's, and its rebuilds repeat release 1.2's figures exactly (p13, p14).

- An APB read or write of a word that the register map does not list
  (0x00C, 0x028 to 0x0FC, 0x190 to 0xFFC) completes with `apb_pslverr`
  high, reads 0 and changes nothing, with the timing of a plain access
  (interface, APB registers). Release 1.2 completed it without an error.
- Five faults are repaired, each with a bench case that fails on the
  sources before the repair and passes after it, at 8, 16 and 32 lanes:
  - `cws_stream_distributor`: a header of another size that came as the
    sequencer took the previous batch was written into the bank being
    taken, and a one-beat block that ended in that cycle was lost. Such a
    header now waits until the bank has been searched, and the block is
    counted (`malformed` run, and a seeded random sequence of whole and
    one-beat blocks in `backpressure`).
  - `cws_stream_distributor`: the end-of-batch flag of a one-beat block
    whose header waited was lost when the next block followed at once. It
    now closes the batch at the next header, and that header stays in the
    input register while the closed batch waits (`malformed`).
  - `cws_apb_regs`: `presetn` cleared `SIZE_ERROR` after an odd number of
    earlier clears, and after a short `rst_n` a clear written before the
    reset wiped a `SIZE_ERROR` set after it. The clear's toggle now
    follows `rst_n` and enters the core masked by the core reset as `pclk`
    sees it, so no reset of either domain acts as a clear (`reset_apb`,
    `reset_core`).
  - `cws_apb_regs`: a pending commit survived an `rst_n` pulse shorter than
    about one `pclk` period. The commit and window requests into the core
    are now masked by the core reset as `pclk` sees it (`commit`).

- The bench's `mixed`, `commit` and `workload` runs give their
  lane-dependent expectations (batch sizes, idle gaps, the slot latency at
  8 lanes, the rate set's first block, the throughput floor) for 8, 16
  and 32 lanes, and the lane check runs every bench run on the 8- and
  32-lane builds. Their misses at those lane counts were all in the
  bench's expectations.

The refusal was first built as a functional ECO on release 1.2's routed top
(run t22), which failed sign-off's routing and DRC on spacing between its
new wires and held nets. The repairs change the distributor's control
logic as well, so release 1.3 is a new run of the flow from the sources
instead (t23). The ECO's scripts, patch, design file and sign-off
configuration stay in `eco/`, outside the build and CI; they run at commit
`53c6a14` (`make -C flow -f Makefile -f ../eco/eco.mk apb-eco`).

### Sign-off of release 1.3

Release 1.3 is signed off at both levels: the partition by p14 and the
top by t26 with its closing ECO (`runs/t26_release.rst`). Both runs were
built from the sources with all five repairs, and the top's sign-off run
wrote its figures with `--record`:

    SIGNOFF PASS cws_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cws_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

Release bars (`--release`): the partition's pass with 29 checks (p14),
and the top's with 31 (`SIGNOFF PASS cws_top: 31 passed`). The 13 project checks pass on both final
databases (`make checks-layout` and `make checks-signoff`: 13 of 13), and `make views` built every view with its checks
passing.

What was not done: release 1.3 was not built and signed off by one `make
release` from an empty build folder, as release 1.2 was. The top's closing
ECO was developed on t26's routed base and its stages run one at a time
(`make -C flow top-eco` with the earlier stages marked as built); when the
route and the swap stage still wrote one database, the route's own
database was recovered for the later stages by undoing the swap stage's
logged Vt swaps, a scratch script that is not in the repository. A clean
`make release` at this commit runs the same scripts from the sources and
has not been run.

The partition's sources are release 1.2's, and its rebuild from an empty
build folder (p14) repeats p12 and p13 exactly; its sign-off run with
`--record` left `runs/signoff.csv` unchanged.

The top's flow (t26) routed clean in 36 minutes of detailed routing. Its
closing ECO now balances the spine's clock by swapping clock cells between
RVT, LVT and SLVT, which keeps every wire, so that each change is judged on
the routed extraction rather than on a placement estimate (25 swaps took
the spine from 132.3 to 92.9 ps of spread at SS), sets the spine's delay
chain against the partitions, and puts the spine's reset synchroniser on
the core synchroniser's leaf. After the route, a slew round on the
extraction sizes up drivers, splits three long wires with a buffer and one
clock leaf whose far pins missed the clock slew limit, and a last stage
mends the remaining setup and hold misses by Vt swaps. The ECO scripts of
the earlier attempts (lifts, added stages and register moves judged on
estimates) are replaced; they run at commit `9c6611e`.

Earlier tops of release 1.3: t24, built before the fifth repair, was
signed off (`SIGNOFF PASS cws_top: 30 passed`, setup +1.58 ps, hold
+0.98 ps) while flat timing and the top's clock-tree check failed
(`runs/t24_eco.rst`); t25's sign-off run was cut off by a machine shutdown
(`runs/t25_eco.rst`).

## Release 1.2

Release 1.2 is commit `3a33889`. `make release` of `4af1bd1` (which
differs from it only in run records, pictures and documentation), in a
fresh clone with an empty build folder, built both levels from the
sources and signed them off in one invocation (runs p12 and t21,
`runs/t21_release.rst`, 4 h 14 min):

    SIGNOFF PASS cws_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cws_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record

with all 13 project checks passing, the views built and the release bars
passing at both levels (28 and 30 checks). Release 1.0 (`2131313`, runs
p08 and t16) was not signed off: its top failed `clocks` on the reset
synchroniser. Release 1.1 (`4af1bd1`) was signed off on databases built in
an earlier invocation than its sign-off runs (p11 and t20).

## Targets and results

Figures are release 1.3's: the partition's from p14 (which repeats p12
and p13 exactly) and the top's from t26 with its closing ECO, each from
sign-off or from the project's checks on the final databases
(`runs/t26_release.rst`, `runs/table.rst`). Release 1.2's figures (p12 and
t21) are in `runs/t21_release.rst`. Timing is sign-off's, with extracted
parasitics, 5% OCV, 10% on the SRAMs and 27 ps of setup uncertainty.
Figures that rest on the typical-only SRAM views (power, IR drop, paths
through an SRAM) are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 0.892 ns (1.121 GHz) | partition met, +19.96 ps at SS; top met, +5.21 ps at SS | p14, t26 |
| setup and hold, both modes, SS and FF | met with 5% OCV | partition: setup +19.96 ps at SS, hold +6.8 ps at FF; top: setup +5.21 ps at SS, hold +13.2 ps at SS and +4.7 ps at FF; flat timing across the levels: setup +20.0 ps at SS, hold +11.4 ps at SS and +4.7 ps at FF, shift mode met, every register timed | p14, t26 |
| throughput | at least 1,777 pixels per 1,000 cycles | 1,777.8 (sign-off's workload run) | t26 |
| result latency | at most 16 cycles from the last candidate read | 12 to 15 edges from the bank read and 13 to 16 from the codebook read, partitions 0 to 3 (`scripts/result_latency.py`) | t26 |
| codebook broadcast | one cycle, wire and buffers only | 112 bits to each partition through 2 to 6 buffers or inverters with even inversion; at most 533.2 ps from the register's clock pin to `u_partition1/wedge_mask[97]` against 540 ps (`scripts/broadcast.tcl`) | t26 |
| SLVT share | at most 35% of cells at each level | partition 23.2%, top 8.6% of its own cells, 21.1% over the whole (`scripts/slvt_share.tcl`) | p14, t26 |
| static IR drop | at most 3% at 1.25 times peak load | partition 0.38% (VDD) and 0.42% (VSS); top alone 0.97% (VDD) and 1.73% (VSS), and with each partition's own drop added 1.35% (VDD) and 2.15% (VSS) at `u_partition2`; sign-off reads 1.38% at peak load against the top's 1.6% share and 0.34% for the partition (`scripts/ir_maps.py`; estimates: typical-only SRAM views) | p14, t26 |
| SRAM power | 4 mW per 64x256 and 5 mW per 256x128 at full rate | 4.005 mW each 64x256, 5.005 mW each 256x128 (`scripts/sram_power.py`) | p14, t26 |
| clock skew and insertion | own targets: skew at most 100 ps; partitions within 50 ps of the spine; port registers within sign-off's 44.6 ps of the mean | partition: skew 67.0 ps at SS, port registers within 42.0 ps; top: spine skew 89.7 ps at SS (567.0 to 656.7 ps), insertion 611.4 ps (mean); partitions -23.5 to -32.2 ps at SS from the spine's mean; top port registers within 38.5 ps at SS | p14, t26 |
| scan | every flop but the reset synchronisers on a chain, at most about 1,000 a chain | 40 chains flushed on both final netlists: partitions 8 of 487 or 488 each, top 6 `clk` chains of 562 or 563 and 2 `pclk` chains of 379, 19,732 scan flops | t26 |
| partition cells | about 26,000 (limit 52,000) | 30,316 after synthesis, 36,520 placed | p12 |
| top cells | about 14,000 of its own (limit 28,000) | 14,893 after synthesis, 23,503 placed | t26 |
| partition outline | about 1.6:1 at 53%; die at most 27,600 um2 (goal frozen with the RTL) | 203.0 x 127.4 um core, 1.57:1, 55.1% routed; die 207.36 x 131.76 um, 27,322 um2 | p12 |
| monitor keep-out | 8 x 8 um, no cells, no M1 to M4 routing | no cell and no M1 to M4 shape inside (floorplan check at route) | p12 |
| top die | from the partition outline, the spine and the channels | 432 x 356 um: two partitions (207.36 um) and a 10 um channel need 424.72 um across, two rows (131.76 um) and a 90 um spine need 353.52 um, and the rest goes to edge channels of 3.6 and 1.2 um (specification, the top) | t01, t21 |
| channels | at most 12 um | widest 9.94 um, no cells | t26 |
| coverage | 90% of lines and branches | top 100% of lines and 98.95% of branches; partition 100% and 48 of 49 | p12, t26 |
| mutants | 26 of 30, and 14 of 20 in control | top 29 of 30 (96.7%) and all in control; partition 28 of 30 and 19 of 20 | p12, t26 |

Hold buffers: the partition's flow put in 4,365 after the tree and 526 at
global route, its closing ECO 52 (p08; p09, p12 and p14 repeat them); release
1.3's top flow 1,765 and 1,389, its closing ECO 15 and nine Vt swaps to a
slower flavour (t26). The ten worst setup and
hold endpoints of each mode and corner are in the flat timing reports
(`scripts/flat_timing.sh`).

## What is closed and what is open

Closed in this state of the repository:

- the specification, the interface, the integration notes (the placement of
  the partitions, the bump and grid plan with strap currents, the port
  budgets of both levels and how they add up, the timing models and the
  partition's insertion per corner) and the review table;
- the Python reference model and the bench data it generates;
- the RTL of both levels at full size, frozen at commit `befe5fc` (run record
  f03);
- the testbench written from the specification, with coverage and mutants at
  both levels;
- constraints for both modes and both levels, with the scan ports' budgets
  shared between the levels (specification, port budgets across the levels);
- one uninterrupted `make release` from an empty build folder (p12 and
  t21, at `4af1bd1`): both levels built from the sources, `SIGNOFF PASS`
  at both, all 13 project checks passing, the views built and the release
  bars passing at both levels;
- `cws_partition`: `SIGNOFF PASS` from an empty build folder in p06, p08,
  p09 and p12, and again in p10 and p11, with its release run passing in
  p08, p11 and p12;
- `cws_top`: `SIGNOFF PASS` with 29 checks in t21 (and in t20, on the
  databases that t18 built): timing in both modes at every
  corner (setup +9.34 ps, hold +7.9 ps), clocks (port registers within
  37.4 ps of the mean), electrical, the drop (1.38% at peak load against the
  top's 1.6% share), drc, lvs, routing, levels, equivalence, crossings and
  the bench on the final netlist;
- the project's own checks, each seen to fail on a planted fault, all 13
  passing in t20 and t21: flat timing across the levels (every register timed in
  shift mode, the ten worst endpoints of each mode and corner listed), spine
  skew, broadcast, SLVT share, IR maps, SRAM power, scan shift, four-state
  reset, result latency, view timing and the floorplan check at route;
- `make views` in the same `make release` (t21), every view built and its
  checks passing;
- release 1.3's sources: the refusal of unlisted APB words in the RTL,
  model and bench, and the four repairs of the distributor and the APB
  registers, each with bench cases that fail before the repair at 8, 16
  and 32 lanes and pass after it; the top's function sign-off passes on
  them (t23);
- release 1.3's partition: `SIGNOFF PASS` and the release bars (p13, and
  again from an empty build folder in p14);
- release 1.3's top: `SIGNOFF PASS` with 30 checks on t26 with its closing
  ECO, its release bars passing with 31 checks, all 13 project checks passing on
  the final databases (flat timing and the top's clock tree among them) and
  `make views` built on them;
- the fifth repair of release 1.3 (`SIZE_ERROR` after a short `rst_n`),
  with its bench cases failing before it and passing after it at 8, 16
  and 32 lanes, and the top's crossings check passing on t26's netlist;
- the bench at 8 and 32 lanes: every run passes on both builds
  (`scripts/lanes_bench.sh`, in CI);
- the functional ECO that first carried the refusal (t22), kept in `eco/`
  and runnable at `53c6a14`; it failed routing and DRC on spacing between
  its new wires and held nets, and release 1.3 no longer uses it.

Open:

- one `make release` of release 1.3 from an empty build folder, which
  builds both levels from the sources in one invocation; it takes about
  four and a half hours and has not been run. Release 1.3's databases were
  built stage by stage (`runs/t26_release.rst`).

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
- the specification takes a committed rate set at "the first batch start"
  and also speaks of a batch starting when its first command is loaded.
  The sequencer takes the set when it takes the batch from its bank, and a
  batch that the result credits then hold back keeps the set it was taken
  with, even when the commit is seen before its first command (seen at 32
  lanes in the bench's `commit` run, which accepts it);
- the sign-off bench's mutant draw on release 1.3's sources leaves one
  survivor, `load_weight_q[1]` stuck at 0 in the partition's clamp of a
  weight that the top has already clamped (the first weakness above);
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
- the closing ECO's sessions read the top's constraints again after each
  extraction, which gives the input budgets' reference pin that sign-off
  picks (within 0.8 ps on t26's hold miss); input-port paths still keep a
  20 ps hold target in the Vt-swap stage, an allowance from runs in which
  the pin was picked before the extraction;
- the closing ECO's first pass times the nets it makes on a placement
  estimate (the reset synchroniser's move and the spine's delay stages
  among them), which routing can exceed by tens of picoseconds on a long
  wire; its clock balance uses Vt swaps alone, judged on the extraction, and
  the route's own extraction judges the rest before the last swaps;
- the closing ECO holds the clock-pin slew at SS, where sign-off's limit is
  at the typical corner: its 64 ps at SS rests on one measured ratio of
  1.11 between SS and TT on t26's clock pins, not on a typical-corner
  session;
- the project's clock check prints the port registers' spread and the
  clock-pin slew for the record only (sign-off's `clocks` judges them); its
  slew figure reads OpenSTA's `slew_max` property, which on an output port
  was seen to give the falling edge only, and this has not been checked on
  clock pins;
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
every bench run on the 8- and 32-lane builds
(`scripts/lanes_bench.sh`); and
`cws_partition` through global placement with the flow's own constraint,
macro and supply checks, `signoff run --early` on the placed partition and on
the top's synthesised netlist, and the floorplan and scan targets of the
placed partition (`scripts/check_floorplan.tcl`, with its own planted-fault
test). CI's runs on the last landings took 749 s and 1,107 s, within the 20
minutes aimed at; from a clean clone of the release 1.0 state with an empty
build folder and an empty HOME, the whole run took 689 s (the flow group
686 s, the function group 313 s and the lane builds 78 s, side by side).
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
| `eco/` | the functional ECO that was first made for the refusal of unlisted APB words (run t22): the source patch, its design file and sign-off configuration, the stage and its routing, placement and cone scripts; outside the build and CI, and runnable at commit `53c6a14` only |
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
run, and the checks of the layouts run beside the top's sign-off run,
which starts once the partition's has ended. It took 3 h 15 min from an
empty build folder on a 15-core AMD EPYC machine (the release run p12 and
t21; `make views` then took 13 minutes), and 2 h 52 min on an earlier
15-core machine (p08 and t16). On a slower machine the flow took 5
hours (p09 and t18), and the sign-off runs and checks on its databases 86
minutes (p11 and t20). It runs outside CI. Each level's sign-off run writes its figures to
`runs/signoff.csv` (`--record`). `make release` runs `make signoff`, then
`make views`, then `signoff run --release` at both levels into
`build/release/`. `make check-tests` runs each project check's
planted-fault test. Build outputs go to `build/`.
