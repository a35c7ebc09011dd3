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
`83203cf`) and fill-10 (layout of `72fa87c`, bench of `1caaa24`). The top's
come from top-34, the layout of `1e8e77d` with the port registers of design
review B3, whose sign-off run covered every check but DRC (see
[runs/top-32.rst](runs/top-32.rst)). Sign-off figures are in
[runs/signoff.csv](runs/signoff.csv), and the commits of every run in
[runs/runs.csv](runs/runs.csv).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lookups per 1000 core cycles | at least 4000 | 4000 | bench `+test=workload`, top-34 sign-off |
| Hit latency, request to response | at most 8 cycles | 8 | bench `+test=workload`, top-34 sign-off |
| Bench runs passing (Verilator and four-state) | 12 of 12 | 12 of 12 in RTL; 10 of 12 in gate-level simulation of the top | top-34 sign-off `bench`, `gatesim` |
| Line and branch coverage, top / bank / fill | 90% | 99.6% and 98.8% / 100% / 100% | top-34, bank-4, fill-10 sign-off |
| Mutants caught, top / bank / fill | 85% of 30 | 97% / 97% / 97% | top-34, bank-4, fill-10 sign-off |
| Setup WNS, func, slow corner, bank / fill | at least 0 | +5.2 / +6.3 ps | bank-4, fill-10 sign-off |
| Setup WNS of the top, func, slow corner | at least 0 | -28.2 ps (10 endpoints) | top-34 sign-off |
| Hold WNS, fast corner, 5 ps uncertainty, bank / fill | at least 0 | +6.4 / +3.0 ps | bank-4, fill-10 sign-off |
| Hold WNS of the top, fast corner | at least 0 | -4.5 ps (2 endpoints) | top-34 sign-off |
| Data transition | 150 ps | met in bank and fill; 126 to 641 top pins over | bank-4, fill-10, top-34 sign-off |
| Clock transition, partitions / top | 60 ps at TT | 39.3 / 47.2 ps; top 95.2 ps | bank-4, fill-10, top-34 sign-off |
| Port-register skew at the top | 47.2 ps | 84.5 ps | top-34 sign-off |
| SLVT share of cells | at most 28% | 0% at every level | `make own` |
| Hold buffers, share of cell area | under 10% | 5.7% bank, 2.2% fill | `make own` |
| Starting utilization, bank / fill | 52% / 54% | 52.0% / 54.0% | floorplan reports |
| Channels between partitions | at most 12 um | 11.88 um | top-34 floorplan |
| Top aspect ratio | about 1.6:1 | 1.50:1 (343.5 x 229.2 um) | top-34 floorplan |
| Static IR drop, partition / top | 1% / 2% | 0.42% bank, 0.27% fill; top 1.77% VDD, 1.37% VSS | bank-4, fill-10, top-34 sign-off |
| Router markers, DRC | 0 | 0 bank, 0 fill; 2 at the top (one M3 short); top DRC deck not run | bank-4, fill-10, top-34 sign-off |
| Placed cells in all | about 122,000 | 131,967 logic cells | `make own` cell counts (top-20) |

## Status

Closed: the RTL of every level at full size; the specification, interface
and partition documents; the protocol models and the Python reference
model; the self-checking testbench with twelve runs; constraints in both
modes; synthesis and equivalence at every level; the floorplan, power grid,
scan stitching, placement, clock tree, routing, GDS and views of both
partitions. Both pass their whole sign-off runs in every check, laid out
again from a clean build folder at `6a626ba`
([runs/partition_signoff.rst](runs/partition_signoff.rst)).

RTL freeze: the RTL of every level is frozen at commit `a584c20`. The
partitions' RTL (`rtl/tlb_bank*.sv`, `rtl/tlb_fill*.sv`, `rtl/tlb_pkg.sv`
and the wrappers they use) has not changed since `b4d72a3`, and the top's
last changes are those of design review B3 (`a0f1ae4`, `64b1771` and
`a584c20`, hit latency 8). From here a change to the RTL needs a reason
from a report, a review or a failing test. The `+test=inval` failures that
held the freeze back were the bench's own, fixed in `6a626ba`
([runs/top-32.rst](runs/top-32.rst)).

Open:
- The top (top-34, layout of `1e8e77d`) is routed, merged into GDS and
  signed off in every check but DRC: SIGNOFF FAIL. Open, each in
  [signoff/pending](signoff/pending): setup -28.2 ps and hold -4.5 ps,
  126 to 641 pins over the transition limit and the top's clock pins at
  95.2 ps, port-register skew 84.5 ps, two router markers (one M3 short,
  so LVS finds one short), and the partitions' GDS, which this run's build
  folder holds without their sign-off reports. No repair runs on the routed
  database yet.
- The top's DRC deck was not run: at top-20's pace (8 to 27 minutes for
  each of about 170 windows on one core) it needs about 40 core-hours.
- `make signoff` (every level to GDS, the top's hand-off views, sign-off of
  every level and the own checks) has run in parts, not yet from one clean
  checkout.
- The A1 hold and transition ECO is not started; the post-route repair
  stage that it and the top's last misses need is not written yet.

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the
reference-model tests, the function checks of every level (lock, design,
bench and coverage, with mutants at the top), the four-state reset check,
synthesis of the bank and fill, the bank through global placement with its
floorplan and scan check, the equivalence of the placed bank netlist to its
RTL, and the early sign-off run of every level. It ends with a line `N
passed, N failed`, and took 20 minutes on 15 cores at commit `8ea89c5` in a
clean clone (22 minutes at `58dc3d1`, with layout runs beside it).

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
