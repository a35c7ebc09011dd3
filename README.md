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
measured figure and the run that made it. The function figures come from
commit `7df5df5`. The layout figures come from the runs named, whose
commits are listed in [runs/runs.csv](runs/runs.csv): the bank from bank-3
(`202f132`), the fill from fill-8 (`e048672`), the top from top-10
(`c22c261`), and top-12 (`8ac519e`) for the top placed on the current
RTL. The fill and the top have changed since their routed runs (the request
crossbar's register stage, `13a8eb1`), and neither has been routed on it
yet. Nothing is signed off yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lookups per 1000 core cycles | at least 4000 | 4000 | bench `+test=workload` |
| Hit latency, request to response | at most 8 cycles | 7 | bench `+test=workload` |
| Bench runs passing (Verilator and four-state) | 12 of 12 | 12 of 12 | `make sim` |
| Line and branch coverage | 90% | passes at every level | sign-off `coverage` |
| Mutants caught, top / bank / fill | 85% of 30 | passes / 97% / 83% | sign-off `mutants` |
| Setup WNS, func, slow corner, bank / fill / top | at least 0 | +2.8 / +2.0 / -150 ps routed | bank-3, fill-8, top-10 |
| Setup WNS of the top on the current RTL | at least 0 | +31.5 ps placed, -262.3 ps at global route | top-12 |
| Hold WNS, fast corner, 5 ps uncertainty | at least 0 | +9.3 / +6.3 / +1.0 ps | bank-3, fill-8, top-10 |
| Data transition | 150 ps | met in the bank; 161 top nets over | sign-off `electrical` on bank-3, top-10 |
| SLVT share of cells | at most 28% | 0% at every level | `make own` |
| Hold buffers, share of cell area | under 10% | 5.3% bank, 4.0% fill | bank-3, `make own` |
| Starting utilization, bank / fill | 52% / 54% | 52.0% / 54.0% | `flow/check_placed.py` |
| Channels between partitions | at most 12 um | 11.99 um | floorplan report |
| Top aspect ratio | about 1.6:1 | 1.60:1 (340 x 212.5 um) | top-9 floorplan |
| Static IR drop, partition / top | 1% / 2% | 0.41% bank, 0.18% fill; top VSS 2.84% | bank-3, fill-8, top-10 |
| Router markers, DRC | 0 | 0 bank, 0 fill, 0 top | bank-3, fill-8, top-10 |
| Placed cells in all | about 122,000 | 131,967 logic cells | `make own` cell counts |

## Status

Closed: the RTL of every level at full size; the specification, interface
and partition documents; the protocol models and the Python reference
model; the self-checking testbench with twelve runs; constraints in both
modes; synthesis and equivalence at every level; the floorplan, power grid,
scan stitching and placement of every level; the bank routed with setup,
hold, transition, IR and DRC met.

Open:
- The top misses setup after routing on the request crossbar, and its VSS
  drop is over its 2% share. The register stage that the plan allows was
  added to the request crossbar for this (hit latency 7). Placed without
  regions, its registers land in the crossbar cluster instead of beside the
  banks (top-12), so the next top run places each group beside its bank.
- The fill on the current RTL leaves 885 overfull gcells at global route
  in the channel between its southern allocator copies.
- Whole sign-off runs: the bank's (bank-3) passed all but mutants, which
  the bench now catches (29 of 30); the fill's (fill-8) fails mutants (25 of
  30 with the current bench) and one input port without a buffer, which the
  flow now adds; the top has had none yet. The open items
  stand in [signoff/pending](signoff/pending).
- Mutants at the fill level, and the A1 hold and transition ECO.
- The RTL is not frozen yet.

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the
reference-model tests, the function checks of every level (lock, design and
bench, with mutants at the top), the four-state reset check, synthesis of
the bank and fill, the bank through global placement with its floorplan and
scan check, the equivalence of the placed bank netlist to its RTL, and the
early sign-off run of every level. It ends with a line `N passed, N
failed`, and took 18 minutes on 15 cores at commit `7df5df5`.

Other targets: `make sim` (every bench run in Verilator and the four-state
simulator), `make synth` and `make equiv` (every level), `make
place-LEVEL`, `make final-LEVEL`, `make picture-LEVEL`, `make check-LEVEL`,
`make model` (the Murphi models, outside CI) and `make own` (the project's
own sign-off scripts). `build/` is a working folder and is never committed.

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
