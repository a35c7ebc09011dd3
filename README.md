# Wooler-TLB

Wooler-TLB is the shared second-level TLB of a discrete GPU's memory
management unit. It takes translation misses from eight first-level TLBs,
looks them up in four interleaved banks at up to four lookups per cycle,
sends its own misses to the page walker, and returns with every translation
the compression-tag line address of the page. It is built in ASAP7 for a
1.06 GHz core clock, as a bank partition placed four times, a fill partition
and a top level. Two copies sit on each GPU.

![Top level: four banks around the fill spine](doc/img/wooler_tlb.png)

## Sign-off state

Commit `3a76fcf` was built and judged by one `make signoff` run in a clean
clone with an empty build folder, from 18:58 to 20:23 UTC on 2026-12-23
([runs/signoff-3a76fcf.rst](runs/signoff-3a76fcf.rst)). Later commits
change records and documents only.

| Stepping | Level | Verdict | Checks passed |
|---|---|---|---|
| A0 | tlb_bank | SIGNOFF PASS | 28 |
| A0 | tlb_fill | SIGNOFF PASS | 28 |
| A0 | wooler_tlb | SIGNOFF PASS | 29 |
| A1 | tlb_bank | SIGNOFF PASS | 29 |
| A1 | tlb_fill | SIGNOFF PASS | 29 |
| A1 | wooler_tlb | SIGNOFF PASS | 30 |

**The design is signed off at every level of both steppings**, and the
own checks pass (40 of 40). [signoff/pending](signoff/pending) is empty.

Since the run at `65405dd`, which missed the power goal at every level,
each SRAM clock pin has a clock gate enabled by that port's own enable
(Wooler-TLB specification, section 3.3; Design review, rows P1 to P3), so
a macro draws power only in the cycles that read or write it. Under the
workload a bank now draws 21.8 mW against its goal of 32.0 (45.6 before),
the fill 16.6 mW against 18.5 (20.1) and the block 118.3 mW against 150.0
(216.9). The stream run of the bench gained checks of allocator writes
beside PTE returns, of three and four banks missing in one cycle against a
full miss queue, and of one port's full queue, which catch four mutants of
the fill that had survived. The layouts were built on a new build machine,
whose synthesis gives other netlists than the one before, and three
layout settings followed from that (record signoff-3a76fcf, section 2).

Release 1.0, the design at `48455d7` ([runs/release-1.0.rst](runs/release-1.0.rst)),
was signed off at every level of both steppings under the limits of its
day, which had no power goal.

## Targets and results

The table gives each target of the specification against the figure of
the run at `3a76fcf` (sign-off's reports, and the own checks in
[runs/own_checks.rst](runs/own_checks.rst)). The layouts are bank-9,
fill-22 and top-52 ([runs/bank-7.rst](runs/bank-7.rst) for the gated
macro clocks, [runs/signoff-3a76fcf.rst](runs/signoff-3a76fcf.rst) for
this build), and the A1 figures are in the ECO records
([runs/eco-tlb_bank.rst](runs/eco-tlb_bank.rst),
[runs/eco-tlb_fill.rst](runs/eco-tlb_fill.rst),
[runs/eco-wooler_tlb.rst](runs/eco-wooler_tlb.rst)). Sign-off figures are
in [runs/signoff.csv](runs/signoff.csv), and the commits of every run in
[runs/runs.csv](runs/runs.csv).

| Target | Limit | Measured, bank / fill / top | Run |
|---|---|---|---|
| Lookups per 1000 core cycles | at least 4000 | 4000 | bench `+test=workload`, sign-off of each level |
| Lookups per 1000 cycles, 16 misses waiting | at least 4000 | 4000 | bench `+test=stream`, sign-off of each level |
| Power under the workload, TT | 32.0 / 18.5 / 150.0 mW | 21.8 / 16.6 / 118.3 mW | A0 and A1 |
| Hit latency, request to response | at most 8 cycles | 8 | bench `+test=workload`, sign-off of each level |
| Bench runs passing, RTL and gate level | 12 of 12 | 12 of 12 at every level | sign-off of each level |
| Line and branch coverage | 90% | 100% / 100% / 99.6% and 98.8% | sign-off of each level |
| Mutants caught | 85% of 30 | 97% / 97% / 97% | the top's four survivors, the bank's survivor and one of the fill's two are proved to change no output (`make mutant-proofs`); the fill's control-draw survivor is open (Verification, section 2.5) |
| Setup WNS, func, slow corner | at least 0 | +2.7 / +5.2 / +33.6 ps | A0 |
| Hold WNS, fast corner, 5 ps uncertainty | at least 0 | +6.8 / +8.0 / +5.4 ps | A0 |
| Data transition, slow corner | 150 ps | 123.5 / 123.5 / 93.9 ps | A0, each layout timed again under its A1 constraints (`make transition-a0`); the A0 sign-off names the top's pin of least slack, `u_fill/c_req[120]` at 60.9 ps against the fill model's 109.2 ps |
| Clock-net transition, slow corner, every clock pin | 80 ps | at most 76.7 ps at every level | `make own` (`clock_transition`) |
| Clock transition at TT, register clock pins | 60 ps | 39.5 / 49.7 / 36.9 ps | A0 and A1 |
| Port-register skew | 47.2 ps | 17.5 / 25.4 / 13.9 ps | A0 |
| Static IR drop | 1% / 1% / 2% | 0.21% / 0.22% / 0.73% | A0 and A1 |
| Router markers, DRC and LVS | none | no router marker, no judged DRC marker and LVS clean at every level and stepping | A0 and A1 |
| Die area goal | 8,530 / 13,470 / 85,000 um2 | 8,524.7 / 13,461.1 / 83,715 um2 | A0 and A1 |
| SLVT share of cells | at most 28% | 0% at every level of A0 and in the A1 bank and top; 0.02% in the A1 fill | `make own` |
| Hold buffers, share of cell area | under 10% | 4.87% / 2.52% / 4.53% | `make own`, A0 and A1 |
| Starting utilization, bank / fill | 52% / 54% | 52.0% / 54.0% | floorplan reports |
| Channels between partitions | at most 12 um | 11.92 um | top floorplan, `make own` |
| Top aspect ratio | 1.6:1 within 3% | 1.59:1 (365.202 x 229.230 um) | top floorplan, `make own` |
| Flat timing of the hierarchy, both modes, A0 | at least 0 | slow setup +12.7 ps, fast hold +7.0 ps | `make own` |
| A1 setup WNS, slow corner | at least 0 | +8.0 / +4.9 / +31.7 ps | A1 |
| A1 hold WNS, fast corner, 10 ps uncertainty | at least 0 | +1.8 / +3.2 / +2.4 ps | A1 |
| A1 data transition, slow corner | 100 ps | 93.1 / 92.0 / 93.9 ps | A1 |
| A1 instances added / moved | at most 3% / 5% | 0 / 0.006%, 0.091 / 0.084%, 0 / 0% | A1 |
| A1 frozen tree, macros, pins, grid; equivalence to RTL | unchanged, equal | passed at every level | A1 |
| A1 flat timing of the hierarchy, 10 ps hold uncertainty | at least 0 | slow setup +12.9 ps, fast hold +2.0 ps | `make own` |

## Status

Closed: the RTL of every level at full size; the specification,
interface, partition, integration and verification documents; the
protocol models and the Python reference model; the self-checking
testbench with twelve runs; constraints in both modes; synthesis and
equivalence at every level; the floorplan, power grid, scan stitching,
placement, clock tree with gated macro clocks, routing, GDS and views of
every level, with a scripted repair of the routed partitions and top; the
A1 repair of every level, which holds the partitions' edge margins, takes
threshold-voltage swaps in the partitions and routes the top around any
new partition shape; the hand-off views of both steppings at every level;
`make signoff` from a clean checkout, with SIGNOFF PASS at every level and
stepping; the power goal of every level; the three mends of rows D1 to D3
of the Design review, with their tests. The own checks pass at every level
and stepping.

RTL freeze: the RTL of every level was frozen at commit `a584c20`. The
changes since, each with its report as the reason:
- The fill drives its refill broadcast twice, on its west and east edges
  (`50e4cf5`), because the A0 top timed under A1's 100 ps left nine
  refill nets of up to 219 um across the fill at up to 141.5 ps, where no
  buffer can stand ([runs/top-43.rst](runs/top-43.rst)).
- The three mends of `50cb078` to `35ca65e`, after release 1.0, each with
  a case that failed on the released RTL; they change the top's reply
  slot, credit count and AHB-Lite slave.
- The RAM wrappers gate each macro clock pin by its enable (`8ee4593`),
  because every level missed the power goal of the locked limits with
  free-running macro clocks (record signoff-65405dd).

Each passed the bench, coverage, mutants and equivalence at every level
that it touches in whole sign-off runs. Two settings that the first fill
layout after the mends took, and that the final layout no longer needs,
stay in [eco/archive/fill-16.mk](eco/archive/fill-16.mk), outside the
build and CI: the fill's global-route gate of 300 and its A1 hold margin
of 3 ps, which ran at `237975e` (record top-46).

Open, or left unchecked, for integration:
- The macros have a typical timing view only, used at every corner, so
  every arc into or out of an SRAM at the slow and fast corners is an
  estimate (sign-off notes it on each level).
- The hand-off netlists carry no supply connections, so a parent's
  layout-versus-schematic check needs a netlist that the hand-off does not
  yet include, and the hand-off target checks that each view is present,
  not that a parent timed on the views matches the flat timing
  ([doc/integration.rst](doc/integration.rst), section 7.4).
- One mutant of the fill's control draw survives without a test or a
  proof: `rf_lp_valid` ignoring `inv_accept`, which acts only when an
  invalidate starts in the cycle that a large-page refill leaves the walk
  table (Verification, sections 2.5 and 4). The fill is within the bars.
  The bank's survivor and the fill's other one are proved to change no
  output.
- The flow's own reports and the routed repairs take the port budgets'
  reference pin over both corners at once, where sign-off takes it at
  each corner alone, so their port paths read a few ps apart (record
  bank-7, section 3). The repairs aim 10 ps over setup for that reason.
- Synthesis gives other netlists on another build machine, so a layout
  repeats bit for bit on one machine but not across machines (record
  signoff-3a76fcf, section 2).

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the
reference-model tests, the function checks of every level (lock, design,
bench and coverage, with mutants at the top), the four-state reset check,
synthesis of the bank and fill, the bank through global placement with its
floorplan and scan check, the equivalence of the placed bank netlist to its
RTL, and the early sign-off run of every level. It ends with a line `N
passed, N failed`. At `3a76fcf` all ten checks passed through `.ci/run`
in a clean clone with an empty home folder in 13 minutes on 15 cores.

Other targets: `make sim` (every bench run in Verilator and the four-state
simulator), `make synth` and `make equiv` (every level), `make
place-LEVEL`, `make final-LEVEL`, `make picture-LEVEL`, `make check-LEVEL`,
`make views-LEVEL` (a partition's abstract and timing views), `make
top-final` (the top to its merged GDS, after `make repair-wooler_tlb`, the
scripted repair of the routed top), `make eco-a1-LEVEL` and `make
views-a1-LEVEL` (the A1 ECO of each level and its views, under
`build/eco/LEVEL`, with the A1 GDS in `final.gds` there), `make handoff`
(for A0 and A1 at every level: GDS, abstract, netlist, constraints of
each mode, and Liberty and SPEF of each corner, under
`build/handoff/STEPPING/LEVEL`), `make model` (the Murphi models, outside
CI), `make mutant-proofs` (the proofs that six surviving mutants change
no output, outside CI), `make own` (the project's own
sign-off scripts), `make transition-a0` (each A0 layout's electrical check
under its A1 constraints, which names the pin of largest transition, after
`make signoff`) and `make signoff` (every level of both steppings from
synthesis to GDS, the ECOs, the hand-off views, a recorded whole sign-off
run of all six configurations side by side where they do not wait on each
other, and the own checks; 85 minutes on 15 cores at `3a76fcf`, outside CI). `build/`
is a working folder and is never committed.

The project needs the `signoff` command, which signs off every level,
Verilator, OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD, KLayout,
Python 3 with pytest, rumur for the protocol models, and SymbiYosys with
Yosys and the Yices 2 solver for the mutant proofs. The synthesis,
place-and-route, simulation and equivalence tools, their versions and the
step that each one runs are listed in [tools/README.rst](tools/README.rst).

## Documents

- [Specification](doc/spec.rst): function, pipeline, memories, clocking,
  scan, floorplan and budgets.
- [Interface](doc/interface.rst): ports, word formats, registers, collision
  outcomes, resets and figures.
- [Partition interfaces](doc/partitions.rst): partition ports and the cycle
  contract.
- [Integration notes](doc/integration.rst).
- [Design review](doc/design_review.rst).
- [Verification](doc/verification.rst): bench runs, mutants and proofs.
- [Protocol models](doc/protocol_models.rst).
- [Runs](runs/): the table of runs and a record of each run that decided
  something.
