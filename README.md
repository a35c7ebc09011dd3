# Wooler-TLB

Wooler-TLB is the shared second-level TLB of a discrete GPU's memory
management unit. It takes translation misses from eight first-level TLBs,
looks them up in four interleaved banks at up to four lookups per cycle,
sends its own misses to the page walker, and returns with every translation
the compression-tag line address of the page. It is built in ASAP7 for a
1.06 GHz core clock, as a bank partition placed four times, a fill partition
and a top level. Two copies sit on each GPU.

![Top level: four banks around the fill spine](doc/img/wooler_tlb.png)

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run that made it. Every A0 figure comes from a
whole sign-off run of the layout that the committed flow makes: the bank
of bank-6 and the fill of fill-14 at `8596720`, and the top of top-45 at
`8596720`, signed off at `324b7e6`
([runs/bank-5.rst](runs/bank-5.rst), [runs/fill-11.rst](runs/fill-11.rst),
[runs/top-43.rst](runs/top-43.rst)). The A1 figures are in the ECO
records ([runs/eco-tlb_bank.rst](runs/eco-tlb_bank.rst),
[runs/eco-tlb_fill.rst](runs/eco-tlb_fill.rst),
[runs/eco-wooler_tlb.rst](runs/eco-wooler_tlb.rst)), and the own checks in
[runs/own_checks.rst](runs/own_checks.rst). Sign-off figures are in
[runs/signoff.csv](runs/signoff.csv), and the commits of every run in
[runs/runs.csv](runs/runs.csv).

| Target | Limit | Measured, bank / fill / top | Run |
|---|---|---|---|
| Lookups per 1000 core cycles | at least 4000 | 4000 | bench `+test=workload`, sign-off of each level |
| Hit latency, request to response | at most 8 cycles | 8 | bench `+test=workload`, sign-off of each level |
| Bench runs passing, RTL and gate level | 12 of 12 | 12 of 12 at every level | sign-off of each level |
| Line and branch coverage | 90% | 100% / 100% / 99.5% and 98.8% | sign-off of each level |
| Mutants caught | 85% of 30 | 97% / 90% / 97% | sign-off of each level; the three top survivors are proved to change no output (`make mutant-proofs`) |
| Setup WNS, func, slow corner | at least 0 | +11.4 / +2.3 / +58.5 ps | bank-6, fill-14, top-45 sign-off |
| Hold WNS, fast corner, 5 ps uncertainty | at least 0 | +4.7 / +3.4 / +4.0 ps | bank-6, fill-14, top-45 sign-off |
| Data transition, slow corner | 150 ps | 108.3 / 137.4 ps / no pin over its limit | bank-6, fill-14, top-45 sign-off |
| Clock-net transition, slow corner, every clock pin | 80 ps | 75.6 / 69.5 / 68.6 ps | `make own` (`clock_transition`) |
| Clock transition at TT, register clock pins | 60 ps | 38.5 / 50.4 / 36.4 ps | sign-off of each level |
| Port-register skew | 47.2 ps | 16.5 / 21.5 / 14.1 ps | sign-off of each level |
| Static IR drop | 1% / 1% / 2% | 0.51% / 0.27% / 1.50% | sign-off of each level |
| Router markers, DRC and LVS | none | no router marker, no judged DRC marker and LVS clean at every level | sign-off of each level |
| Die area goal | 8,530 / 13,470 / 85,000 um2 | 8,515.6 / 13,461 / 83,666 um2 | sign-off of each level |
| SLVT share of cells | at most 28% | 0% at every level | `make own` |
| Hold buffers, share of cell area | under 10% | 4.90% / 2.32% / 4.52% | `make own` |
| Starting utilization, bank / fill | 52% / 54% | 52.0% / 54.0% | floorplan reports |
| Channels between partitions | at most 12 um | 11.88 um | top floorplan |
| Top aspect ratio | 1.6:1 within 3% | 1.59:1 (364.986 x 229.230 um) | top floorplan, `make own` |
| Flat timing of the hierarchy, both modes | at least 0 | slow setup +27.4 ps, fast hold +7.8 ps | `make own` (top-45) |
| A1: setup, hold with 10 ps, transition 100 ps | at least 0, 100 ps | bank signed off (+8.4, +3.9 ps, 92.7 ps); fill misses (-0.8 ps, 4 pins up to 144.4 ps); top repaired (+47.3, +5.4 ps by the repair), fails routing and LVS at the fill's edges | ECO records |
| A1: instances added / moved | at most 3% / 5% | bank 0 / 0%, fill 0.16% / 0.29%, top 0.00% / 0% | ECO records |

## Status

Closed: the RTL of every level at full size; the specification,
interface, partition, integration and verification documents; the
protocol models and the Python reference model; the self-checking
testbench with twelve runs; constraints in both modes; synthesis and
equivalence at every level; the floorplan, power grid, scan stitching,
placement, clock tree, routing, GDS and views of every level, with a
scripted repair of the routed fill and top; the hand-off views of both
steppings at every level (`make handoff`). At A0, every level signs off
whole on the layout that the committed flow makes: the bank (bank-6), the
fill (fill-14) and the top (top-45), each with SIGNOFF PASS. The own
checks pass at every level at A0, and at A1 all but the flat timing of
the hierarchy. No A0 row is left in [signoff/pending](signoff/pending). The
A1 bank signs off whole.

RTL freeze: the RTL of every level was frozen at commit `a584c20`. One
change followed, with its report as the reason: the fill drives its
refill broadcast twice, on its west and east edges (`50e4cf5`), because
the A0 top timed under A1's 100 ps left nine refill nets of up to 219 um
across the fill at up to 141.5 ps, where no buffer can stand
([runs/top-43.rst](runs/top-43.rst)). It passed the bench, coverage,
mutants and equivalence at the fill and the top in their whole sign-off
runs.

Open:
- The A1 fill does not sign off. Its repair brought 570 data pins of the
  A0 fill between 100 and 150 ps down to four, the worst at 144.4 ps, and
  left one input path 0.8 ps short of setup
  ([runs/eco-tlb_fill.rst](runs/eco-tlb_fill.rst),
  [signoff/pending](signoff/pending)). The A0 fill must be repaired to
  A1's transition in view, as the top is, and the fill and top then signed
  off again.
- The A1 top is not signed off. Its repair needed one hold buffer, but its
  wires at the fill's edges touch the A1 fill's own wiring, which the
  fill's repair rerouted inside the edge margin: 4 opens and 25 spacing
  markers in routing, 14 shorts in LVS, in a whole run that was stopped
  after 16 checks ([runs/eco-wooler_tlb.rst](runs/eco-wooler_tlb.rst)).
  The own flat timing of the A1 hierarchy misses setup by 6.4 ps inside
  the A1 fill.
- `make signoff` (every level to GDS, the ECOs, the hand-off views,
  sign-off of every A0 and A1 configuration and the own checks) has run in
  parts in one build folder, not from one clean checkout in one go, and
  release 1.0 is not declared.

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the
reference-model tests, the function checks of every level (lock, design,
bench and coverage, with mutants at the top), the four-state reset check,
synthesis of the bank and fill, the bank through global placement with its
floorplan and scan check, the equivalence of the placed bank netlist to its
RTL, and the early sign-off run of every level. It ends with a line `N
passed, N failed`, and took 20 minutes on 15 cores at commit `8ea89c5` in a
clean clone. At `324b7e6` all ten checks passed in a clean clone with an
empty home folder in 61 minutes, at the lowest priority beside three
sign-off runs.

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
sign-off scripts) and `make signoff` (every level from synthesis to GDS,
the top's hand-off views, a recorded sign-off run of every level and the
own checks, outside CI). `build/` is a working folder and is never committed.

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
