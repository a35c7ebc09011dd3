# Wooler-TLB

Wooler-TLB is the shared second-level TLB of a discrete GPU's memory
management unit. It takes translation misses from eight first-level TLBs,
looks them up in four interleaved banks at up to four lookups per cycle,
sends its own misses to the page walker, and returns with every translation
the compression-tag line address of the page. It is built in ASAP7 for a
1.06 GHz core clock, as a bank partition placed four times, a fill partition
and a top level. Two copies sit on each GPU.

![Top level: four banks around the fill spine](doc/img/wooler_tlb.png)

## State of this commit

The RTL differs from release 1.0 by three mends (Design review, rows D1
to D3): the top tells the fill of a reply's take two cycles ahead, so that
a port's miss replies leave 8 cycles apart; a hit frees its miss-queue
credit in the cycle in which it is seen; and the AHB-Lite slave holds a
transfer that arrives as the fabric reset ends, instead of answering OKAY
and dropping it. The bank and fill logic is that of release 1.0, so both
partitions lay out to bank-6 and fill-14 again, and the top is laid out
anew ([runs/top-46.rst](runs/top-46.rst)). **This commit is not signed
off**: the power goals below stand in [signoff/pending](signoff/pending),
and no whole sign-off run of its top has ended yet.

## Release 1.0

Release 1.0 is the design at commit `48455d7`, as one `make signoff` run
built and signed it off in a clean clone with an empty build folder, in
57 minutes ([runs/release-1.0.rst](runs/release-1.0.rst)). The hand-off
views of both steppings are the ones that run built (`make handoff`, under
`build/handoff/a0` and `build/handoff/a1`). Later commits change records
and documents only.

| Stepping | Level | Verdict | Misses |
|---|---|---|---|
| A0 | tlb_bank | SIGNOFF PASS | none |
| A0 | tlb_fill | SIGNOFF PASS | none |
| A0 | wooler_tlb | SIGNOFF PASS | none |
| A1 | tlb_bank | SIGNOFF PASS | none |
| A1 | tlb_fill | SIGNOFF PASS | none |
| A1 | wooler_tlb | SIGNOFF PASS | none |

Under the limits of that run both steppings were signed off at every
level. The locked limits now also carry a power goal at each level
(tlb_bank 32.0 mW, tlb_fill 18.5 mW, wooler_tlb 150.0 mW), which release
1.0 misses at 45.6, 20.0 and 216.8 mW because no SRAM clock is gated.
Each goal stands as a row of [signoff/pending](signoff/pending) for both
steppings, and **the design is not signed off while those rows stand**:
a run under the present limits ends SIGNOFF OPEN at every level. An earlier `make signoff` at
`035c1f2` left the A1 fill and the A1 top open (setup -2.9 ps on one fill
input path, four fill pins over 100 ps up to 116.0 ps); the
threshold-voltage swaps that the A1 partitions take after their repair
since `4381acf` closed both ([runs/eco-tlb_fill.rst](runs/eco-tlb_fill.rst)).

## Targets and results

The table gives each target of the specification against the figure of
the release run at `48455d7` (sign-off's reports, and the own checks in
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
| Hit latency, request to response | at most 8 cycles | 8 | bench `+test=workload`, sign-off of each level |
| Bench runs passing, RTL and gate level | 12 of 12 | 12 of 12 at every level | sign-off of each level |
| Line and branch coverage | 90% | 100% / 100% / 99.5% and 98.8% | sign-off of each level |
| Mutants caught | 85% of 30 | 97% / 90% / 97% | sign-off of each level; the three top survivors are proved to change no output (`make mutant-proofs`) |
| Setup WNS, func, slow corner | at least 0 | +11.4 / +2.3 / +58.5 ps | release, A0 |
| Hold WNS, fast corner, 5 ps uncertainty | at least 0 | +4.7 / +3.4 / +3.7 ps | release, A0 |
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
| A1 setup WNS, slow corner | at least 0 | +8.4 / +4.9 / +58.5 ps | release, A1 |
| A1 hold WNS, fast corner, 10 ps uncertainty | at least 0 | +3.9 / +1.0 / +3.1 ps | release, A1 |
| A1 data transition, slow corner | 100 ps | 92.7 / 97.0 / 96.1 ps | release, A1 |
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
clean checkout (release 1.0). Both steppings sign off whole at every
level, and the own checks pass at every level and stepping.

RTL freeze: the RTL of every level was frozen at commit `a584c20`. One
change followed, with its report as the reason: the fill drives its
refill broadcast twice, on its west and east edges (`50e4cf5`), because
the A0 top timed under A1's 100 ps left nine refill nets of up to 219 um
across the fill at up to 141.5 ps, where no buffer can stand
([runs/top-43.rst](runs/top-43.rst)). It passed the bench, coverage,
mutants and equivalence at the fill and the top in their whole sign-off
runs.

Open: the power goal of every level and stepping stands in
[signoff/pending](signoff/pending), so the design is not signed off. What
the release also leaves unchecked or open for integration:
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
CI), `make mutant-proofs` (the proofs that three mutants change no
output, outside CI), `make own` (the project's own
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
