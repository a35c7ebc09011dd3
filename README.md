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

Commit `65405dd` was built and judged by one `make signoff` run in a clean
clone with an empty build folder, from 06:48 to 09:40 UTC on 2026-12-23
([runs/signoff-65405dd.rst](runs/signoff-65405dd.rst)). Later commits
change records and documents only. The bank and the fill are bank-6 and
fill-14 again, and their A1 databases are those of release 1.0 (the same
DEF); the top was laid out anew for the three RTL mends below.

| Stepping | Level | Verdict | Misses |
|---|---|---|---|
| A0 | tlb_bank | SIGNOFF OPEN | power (pending) |
| A0 | tlb_fill | SIGNOFF OPEN | power (pending) |
| A0 | wooler_tlb | SIGNOFF OPEN | power (pending); levels, since its partitions are open |
| A1 | tlb_bank | SIGNOFF OPEN | power (pending) |
| A1 | tlb_fill | SIGNOFF OPEN | power (pending) |
| A1 | wooler_tlb | SIGNOFF OPEN | power (pending); levels, since its partitions are open |

**The design is not signed off.** Every level misses the power goal of
the locked limits (tlb_bank 32.0 mW, tlb_fill 18.5 mW, wooler_tlb
150.0 mW), because no SRAM clock is gated: the bank's macros alone draw
43.4 of its 45.6 mW under the workload. Each goal stands as a row of
[signoff/pending](signoff/pending) for both steppings, and the tops' levels check is open because their partitions are.

Three faults of release 1.0 are mended in the RTL (Design review, rows
D1 to D3). The top tells the fill of a reply's take two cycles ahead, so
that a port's miss replies leave 8 cycles apart, within the interface's
26 + 8k bound (they left 10 apart). A hit frees its miss-queue credit in
the cycle in which it is seen, so hits run at 4000 lookups per 1000
cycles with 16 misses waiting (3200 before). The AHB-Lite slave holds a
transfer that arrives as the fabric reset ends and carries it out, where
it answered OKAY and dropped it. The bench's stream and fabric_reset runs
test each case, and each test failed on the old RTL.

Release 1.0, the design at `48455d7` ([runs/release-1.0.rst](runs/release-1.0.rst)),
was signed off at every level of both steppings under the limits of its
day, which had no power goal.

## Targets and results

The table gives each target of the specification against the figure of
the release run at `48455d7`, or of the run at `65405dd` where the row
says so (record signoff-65405dd) (sign-off's reports, and the own checks in
[runs/own_checks.rst](runs/own_checks.rst)). The layouts are bank-6,
fill-14 and top-45 ([runs/bank-5.rst](runs/bank-5.rst),
[runs/fill-11.rst](runs/fill-11.rst), [runs/top-43.rst](runs/top-43.rst)),
which the flow rebuilt bit for bit; the A1 figures are in the ECO records
([runs/eco-tlb_bank.rst](runs/eco-tlb_bank.rst),
[runs/eco-tlb_fill.rst](runs/eco-tlb_fill.rst),
[runs/eco-wooler_tlb.rst](runs/eco-wooler_tlb.rst)). Sign-off figures are
in [runs/signoff.csv](runs/signoff.csv), and the commits of every run in
[runs/runs.csv](runs/runs.csv).

| Target | Limit | Measured, bank / fill / top | Run |
|---|---|---|---|
| Lookups per 1000 core cycles | at least 4000 | 4000 | bench `+test=workload`, sign-off of each level |
| Lookups per 1000 cycles, 16 misses waiting | at least 4000 | 4000 | bench `+test=stream`, `65405dd` |
| Power under the workload | 32.0 / 18.5 / 150.0 mW | 45.6 / 20.1 / 216.9 mW (missed, pending) | `65405dd` |
| Hit latency, request to response | at most 8 cycles | 8 | bench `+test=workload`, sign-off of each level |
| Bench runs passing, RTL and gate level | 12 of 12 | 12 of 12 at every level | sign-off of each level |
| Line and branch coverage | 90% | 100% / 100% / 99.5% and 98.8% | sign-off of each level |
| Mutants caught | 85% of 30 | 97% / 87% / 97% | `65405dd`; the four top survivors are proved to change no output (`make mutant-proofs`, Verification, section 3) |
| Setup WNS, func, slow corner | at least 0 | +11.4 / +2.3 / +34.8 ps | `65405dd`, A0 |
| Hold WNS, fast corner, 5 ps uncertainty | at least 0 | +4.7 / +3.4 / +5.4 ps | `65405dd`, A0 |
| Data transition, slow corner | 150 ps | 108.3 / 137.4 / 96.1 ps | release, A0; the top's A0 layout timed under the A1 constraints |
| Clock-net transition, slow corner, every clock pin | 80 ps | at most 75.6 ps at every level | release, `make own` (`clock_transition`) |
| Clock transition at TT, register clock pins | 60 ps | 38.5 / 50.4 / 36.4 ps | release, A0 |
| Port-register skew | 47.2 ps | 16.5 / 21.5 / 14.1 ps | release, A0 |
| Static IR drop | 1% / 1% / 2% | 0.51% / 0.27% / 1.50% | release, A0 |
| Router markers, DRC and LVS | none | no router marker, no judged DRC marker and LVS clean at every level and stepping | release |
| Die area goal | 8,530 / 13,470 / 85,000 um2 | 8,515.6 / 13,461 / 83,666 um2 | release |
| SLVT share of cells | at most 28% | 0% at every level of A0 and in the A1 bank and top; 0.32% in the A1 fill | release, `make own` |
| Hold buffers, share of cell area | under 10% | 4.90% / 2.32% / 4.52% | release, `make own` |
| Starting utilization, bank / fill | 52% / 54% | 52.0% / 54.0% | floorplan reports |
| Channels between partitions | at most 12 um | 11.88 um | top floorplan |
| Top aspect ratio | 1.6:1 within 3% | 1.59:1 (364.986 x 229.230 um) | top floorplan, `make own` |
| Flat timing of the hierarchy, both modes, A0 | at least 0 | slow setup +27.4 ps, fast hold +7.8 ps | release, `make own` |
| A1 setup WNS, slow corner | at least 0 | +8.4 / +4.9 / +35.1 ps | `65405dd`, A1 |
| A1 hold WNS, fast corner, 10 ps uncertainty | at least 0 | +3.9 / +1.0 / +2.8 ps | `65405dd`, A1 |
| A1 data transition, slow corner | 100 ps | 92.7 / 97.0 / 94.6 ps | `65405dd`, A1 |
| A1 instances added / moved | at most 3% / 5% | 0 / 0%, 0.23 / 0.26%, 0.003 / 0% | release, A1 |
| A1 frozen tree, macros, pins, grid; equivalence to RTL | unchanged, equal | passed at every level | release, A1 |
| A1 flat timing of the hierarchy, 10 ps hold uncertainty | at least 0 | slow setup +6.0 ps, fast hold +3.9 ps | release, `make own` |

## Status

Closed: the RTL of every level at full size; the specification,
interface, partition, integration and verification documents; the
protocol models and the Python reference model; the self-checking
testbench with twelve runs; constraints in both modes; synthesis and
equivalence at every level; the floorplan, power grid, scan stitching,
placement, clock tree, routing, GDS and views of every level, with a
scripted repair of the routed fill and top; the A1 repair of every level,
which holds the partitions' edge margins, takes threshold-voltage swaps
in the partitions and routes the top around any new partition shape; the
hand-off views of both steppings at every level; `make signoff` from a
clean checkout; the three mends of rows D1 to D3 of the Design review, with
their tests. The own checks pass at every level and stepping.

RTL freeze: the RTL of every level was frozen at commit `a584c20`. One
change followed, with its report as the reason: the fill drives its
refill broadcast twice, on its west and east edges (`50e4cf5`), because
the A0 top timed under A1's 100 ps left nine refill nets of up to 219 um
across the fill at up to 141.5 ps, where no buffer can stand
([runs/top-43.rst](runs/top-43.rst)). It passed the bench, coverage,
mutants and equivalence at the fill and the top in their whole sign-off
runs. The three mends of `50cb078` to `35ca65e` followed release 1.0, each
with a case that failed on the released RTL as the reason; they change the
top's reply slot, credit count and AHB-Lite slave, and leave the bank's
and the fill's logic as it was. Two settings that their first fill layout
took, and that the final layout no longer needs, stay in
[eco/archive/fill-16.mk](eco/archive/fill-16.mk), outside the build and
CI: the fill's global-route gate of 300 and its A1 hold margin of 3 ps,
which ran at `237975e` (record top-46).

Open: the power goal of every level and stepping stands in
[signoff/pending](signoff/pending), so the design is not signed off.
What else is left unchecked or open for integration:
- The macros have a typical timing view only, used at every corner, so
  every arc into or out of an SRAM at the slow and fast corners is an
  estimate (sign-off notes it on each level).
- The hand-off netlists carry no supply connections, so a parent's
  layout-versus-schematic check needs a netlist that the hand-off does not
  yet include, and the hand-off target checks that each view is present,
  not that a parent timed on the views matches the flat timing
  ([doc/integration.rst](doc/integration.rst), section 7.4).
- The fill's A1 input path `pte_data[55]` passes by 4.9 ps and keeps two
  hold buffers of the A0 repair; the swaps' aims (3 ps of setup and of
  hold through each swapped cell) were not varied
  ([runs/eco-tlb_fill.rst](runs/eco-tlb_fill.rst)).

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the
reference-model tests, the function checks of every level (lock, design,
bench and coverage, with mutants at the top), the four-state reset check,
synthesis of the bank and fill, the bank through global placement with its
floorplan and scan check, the equivalence of the placed bank netlist to its
RTL, and the early sign-off run of every level. It ends with a line `N
passed, N failed`. At `9672752` all ten checks passed through `.ci/run`
in a clean clone with an empty home folder in 12 minutes on 15 cores.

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
CI), `make mutant-proofs` (the proofs that the four surviving mutants
change no output, outside CI), `make own` (the project's own
sign-off scripts) and `make signoff` (every level of both steppings from
synthesis to GDS, the ECOs, the hand-off views, a recorded whole sign-off
run of all six configurations side by side where they do not wait on each
other, and the own checks; under an hour on 15 cores at `48455d7`, outside CI). `build/`
is a working folder and is never committed.

The project needs the `signoff` command, which signs off every level,
Verilator, OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD, KLayout,
Python 3 with pytest, rumur for the protocol models, and SymbiYosys with
Yosys for the mutant proofs. The synthesis,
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
