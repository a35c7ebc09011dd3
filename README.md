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
measured figure and the run that made it. The partitions' figures come
from their whole sign-off runs, bank-4 (layout of `ad17434`, bench of
`83203cf`) and fill-10 (layout of `72fa87c`, bench of `1caaa24`), whose
figures are in [runs/signoff.csv](runs/signoff.csv). The top's come from
top-20 (`cbaf6b1`), the first top routed on the current RTL, which still
misses timing; its whole sign-off run read the layout at `1caaa24`, and its
own checks ran on its global-route database. The
commits of every run are listed in [runs/runs.csv](runs/runs.csv).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lookups per 1000 core cycles | at least 4000 | 4000 | bench `+test=workload` |
| Hit latency, request to response | at most 8 cycles | 8 | bench `+test=workload` at a0f1ae4 |
| Bench runs passing (Verilator and four-state) | 12 of 12 | 12 of 12 | sign-off `bench`, `make xcheck` |
| Line and branch coverage, bank / fill | 90% | 100% / 100% | bank-4, fill-10 sign-off |
| Mutants caught, top / bank / fill | 85% of 30 | passes / 97% / 97% | CI, bank-4, fill-10 sign-off |
| Setup WNS, func, slow corner, bank / fill | at least 0 | +5.2 / +6.3 ps | bank-4, fill-10 sign-off |
| Setup WNS of the top, func, slow corner | at least 0 | -165.9 ps | top-20 sign-off |
| Hold WNS, fast corner, 5 ps uncertainty, bank / fill | at least 0 | +6.4 / +3.0 ps | bank-4, fill-10 sign-off |
| Hold WNS of the top, slow / fast corner | at least 0 | -62.6 / -52.5 ps | top-20 sign-off |
| Data transition | 150 ps | met in bank and fill; 249 to 330 top pins over | bank-4, fill-10, top-20 sign-off |
| Clock transition, partitions | 60 ps | 39.3 / 47.2 ps | bank-4, fill-10 sign-off |
| Port-register skew at the top | 47.2 ps | 85.1 ps | top-20 sign-off |
| SLVT share of cells | at most 28% | 0% at every level | `make own` |
| Hold buffers, share of cell area | under 10% | 5.7% bank, 2.2% fill | `make own` |
| Starting utilization, bank / fill | 52% / 54% | 52.0% / 54.0% | floorplan reports |
| Channels between partitions | at most 12 um | 11.99 um planned, 12.02 um placed | top-20 |
| Top aspect ratio | about 1.6:1 | 1.60:1 (340.8 x 213.0 um) | top-20 floorplan |
| Static IR drop, partition / top | 1% / 2% | 0.42% bank, 0.27% fill; top 0.94% VDD, 0.85% VSS | bank-4, fill-10, top-20 sign-off |
| Router markers, DRC | 0 | 0 bank, 0 fill; 69 shorts and about 1,600 rule markers at the top | bank-4, fill-10, top-20 sign-off |
| Placed cells in all | about 122,000 | 131,967 logic cells | `make own` cell counts |

## Status

Closed: the RTL of every level at full size; the specification, interface
and partition documents; the protocol models and the Python reference
model; the self-checking testbench with twelve runs; constraints in both
modes; synthesis and equivalence at every level; the floorplan, power grid,
scan stitching, placement, clock tree, routing, GDS and views of both
partitions. Both pass their whole sign-off runs in every check: the bank
(bank-4) and the fill (fill-10, with the bench of `1caaa24`).

RTL freeze: the partitions' RTL (`rtl/tlb_bank*.sv`, `rtl/tlb_fill*.sv`,
`rtl/tlb_pkg.sv` and the wrappers they use) is frozen at commit `b4d72a3`.
From here a change to it needs a reason from a report, a review or a
failing test. The top's own RTL is not frozen, because its request path
needs a change to meet timing (below).

Open:
- The top's first whole sign-off run (top-20) fails slack (setup -166 ps,
  hold -63 ps), transition, routing and LVS (69 shorts) and port-register
  skew (85 ps). It was stopped in its DRC check, so DRC and gate-level
  simulation of the top are not judged yet. The grant and pop loop of the port queues, the request
  words and the response words all cross the fill in one cycle, and the
  port queues' gated clock trees spread with the queues. The request path
  of the top needs a structure whose loop stays on one side of the spine
  (design review B3). The run is recorded in
  [runs/top-20.rst](runs/top-20.rst), and its failing items stand in
  [signoff/pending](signoff/pending).
- `make signoff` (every level to GDS, the top's hand-off views, sign-off of
  every level and the own checks) has run in parts, not yet from one clean
  checkout, since the top does not close.
- The A1 hold and transition ECO is not started.

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the
reference-model tests, the function checks of every level (lock, design,
bench and coverage, with mutants at the top), the four-state reset check,
synthesis of the bank and fill, the bank through global placement with its
floorplan and scan check, the equivalence of the placed bank netlist to its
RTL, and the early sign-off run of every level. It ends with a line `N
passed, N failed`, and took 21 minutes on 15 cores at commit `72db263`.

Other targets: `make sim` (every bench run in Verilator and the four-state
simulator), `make synth` and `make equiv` (every level), `make
place-LEVEL`, `make final-LEVEL`, `make picture-LEVEL`, `make check-LEVEL`,
`make views-LEVEL` (a partition's abstract and timing views), `make
top-final` (the top to its merged GDS), `make handoff` (the top's abstract,
netlist, constraints, GDS, and Liberty and SPEF for each corner), `make
model` (the Murphi models, outside CI), `make own` (the project's own
sign-off scripts) and `make signoff` (every level from synthesis to GDS,
the top's hand-off views, a recorded sign-off run of every level and the
own checks, outside CI). `build/` is a working folder and is never committed.

The project needs the `signoff` command, which signs off every level,
Verilator, OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD, KLayout,
Python 3 with pytest, and rumur for the protocol models. The synthesis,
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
- [Protocol models](doc/protocol_models.rst).
- [Runs](runs/): the table of runs and a record of each run that decided
  something.
