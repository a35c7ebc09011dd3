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
from their whole sign-off runs at `6a626ba`
([runs/partition_signoff.rst](runs/partition_signoff.rst)), and the top's
from the whole sign-off run of top-38, the layout of `3833cad` signed off
at `e699d39` ([runs/top-38.rst](runs/top-38.rst), section 6). The A1
figures are in the ECO records
([runs/eco-tlb_bank.rst](runs/eco-tlb_bank.rst),
[runs/eco-tlb_fill.rst](runs/eco-tlb_fill.rst),
[runs/eco-wooler_tlb.rst](runs/eco-wooler_tlb.rst)). Sign-off figures
are in [runs/signoff.csv](runs/signoff.csv), and the commits of every run
in [runs/runs.csv](runs/runs.csv).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lookups per 1000 core cycles | at least 4000 | 4000 | bench `+test=workload`, top-38 sign-off |
| Hit latency, request to response | at most 8 cycles | 8 | bench `+test=workload`, top-38 sign-off |
| Bench runs passing, RTL and gate level | 12 of 12 | 12 of 12 at every level | top-38, bank and fill sign-off |
| Line and branch coverage, bank / fill / top | 90% | 100% / 100% / 99.5% and 98.8% | bank, fill, top-38 sign-off |
| Mutants caught, bank / fill / top | 85% of 30 | 97% / 90% / 97% | bank, fill, top-38 sign-off |
| Setup WNS, func, slow corner, bank / fill / top | at least 0 | +5.2 / +6.3 / +33.1 ps | bank, fill, top-38 sign-off |
| Hold WNS, 5 ps uncertainty, bank / fill / top | at least 0 | +6.4 / +3.0 / +2.4 ps | bank, fill, top-38 sign-off |
| Data transition | 150 ps | met at every level (top worst 149.0 ps) | bank, fill, top-38 sign-off |
| Clock transition at TT, bank / fill / top | 60 ps | 39.3 / 47.2 / 36.4 ps | bank, fill, top-38 sign-off |
| Port-register skew at the top | 47.2 ps | 19.9 ps | top-38 sign-off |
| Static IR drop, bank / fill / top grid | 1% / 1% / 2% | 0.42% / 0.27% / 1.43% (VSS) | bank, fill, top-38 sign-off |
| Router markers | 0 | 0 at every level | bank, fill, top-38 sign-off |
| DRC and LVS | no marker, no fault | bank and fill pass; top LVS passes; top DRC 18 V4 spacing markers in top-38, none in top-39 | bank, fill, top-38 sign-off, top-39 DRC |
| SLVT share of cells | at most 28% | 0% at every level | `make own` |
| Hold buffers, share of cell area | under 10% | 5.7% bank, 2.2% fill, 3.7% top | `make own`, top-38 flow report |
| Starting utilization, bank / fill | 52% / 54% | 52.0% / 54.0% | floorplan reports |
| Channels between partitions | at most 12 um | 11.88 um | top floorplan |
| Top aspect ratio | about 1.6:1 | 1.50:1 (343.5 x 229.2 um) | top floorplan |
| A1: hold with 10 ps, data transition 100 ps | at least 0, 100 ps | bank: met but three SRAM clock pins (114.2 ps); fill: signed off; top: setup +23.5 ps, hold +3.0 ps, 14 pins over 100 ps (quick check) | ECO records |
| A1: instances added / moved | at most 3% / 5% | bank 0 / 0.03%, fill 0.09% / 0.10%, top 0.40% / 0.60% | ECO records |

## Status

Closed: the RTL of every level at full size; the specification, interface
and partition documents; the protocol models and the Python reference
model; the self-checking testbench with twelve runs; constraints in both
modes; synthesis and equivalence at every level; the floorplan, power grid,
scan stitching, placement, clock tree, routing, GDS and views of every
level, and a scripted repair of the routed top. Both partitions pass their
whole sign-off runs in every check, laid out again from a clean build
folder at `6a626ba`
([runs/partition_signoff.rst](runs/partition_signoff.rst)). The A1 fill
signs off whole.

RTL freeze: the RTL of every level is frozen at commit `a584c20`. The
partitions' RTL (`rtl/tlb_bank*.sv`, `rtl/tlb_fill*.sv`, `rtl/tlb_pkg.sv`
and the wrappers they use) has not changed since `b4d72a3`, and the top's
last changes are those of design review B3 (`a0f1ae4`, `64b1771` and
`a584c20`, hit latency 8). From here a change to the RTL needs a reason
from a report, a review or a failing test. The `+test=inval` failures that
held the freeze back were the bench's own, fixed in `6a626ba`
([runs/top-32.rst](runs/top-32.rst)).

Open:
- The top is not signed off yet. The latest whole run judged top-38 (the
  layout of `3833cad`, signed off at `e699d39`), which passed every check
  but DRC: setup +33.1 ps, hold +2.4 ps, no transition miss, clock pins at
  36.4 ps, port-register skew 19.9 ps, IR drop 1.43 %, routing, LVS,
  gate-level simulation, coverage, mutants and the levels check. Its DRC
  failed on 18 V4 spacing markers, each a top via 24 nm from a via of the
  fill's own on one of the fill's pins, which the fill's abstract did not
  show ([runs/top-37.rst](runs/top-37.rst), section 6). The abstracts
  carry those vias from `ca179ac`, and the top laid out on them, top-39
  (the layout that the committed flow makes, DEF
  `build/pnr/wooler_tlb/final.def`), has no such pair on the whole die and
  no judged DRC marker on the deck's 161 windows of 805, and passes
  slack (+31.9 ps), transition, clocks, routing and IR by sign-off's own
  checks ([runs/top-39.rst](runs/top-39.rst)). The other checks that the
  layout touches (LVS, gate-level simulation, power, equivalence, levels,
  constraints) passed on top-39 in a partial run. top-39 has had no whole
  run yet.
- The A1 top (`make eco-a1-wooler_tlb`, on the repaired top-38) leaves 14
  pins over 100 ps on long nets between partitions that pass over the fill
  or the banks, and has had no whole run. The A1 bank fails sign-off on the
  three SRAM clock pins below alone; the A1 fill signs off.
- Surviving mutants at the top: one constant bit of the allocator's RAM
  data (`rtl/tlb_fill_alloc.sv:141`) and three control mutants (the PTE
  skid buffer's accept, a reset term of the allocator and a PLRU touch
  term in the bank sets) survive the bench; each needs a better test.
- The own flat timing of the top misses hold by 2.6 ps at the fast corner
  on 22 client inputs into the port registers
  ([signoff/pending](signoff/pending), `wooler_tlb_flat_hold`).
- The bank's SRAM clock pins (the tag register file's `rclk` and `wclk`)
  reach 114.2 ps at the slow corner from a leaf buffer 45 um away. Sign-off
  holds them to the data limit, which A0 meets (150 ps) and A1 misses
  (100 ps), but the clock-net target is 80 ps at both steppings. The A1
  repair must keep the tree, so the A0 bank's tree needs a buffer beside
  the macro, and the bank, the top and both A1 levels then follow.
- `make signoff` (every level to GDS, the ECOs, the top's hand-off views,
  sign-off of every level and the own checks) has run in parts, not from
  one clean checkout in one go.

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the
reference-model tests, the function checks of every level (lock, design,
bench and coverage, with mutants at the top), the four-state reset check,
synthesis of the bank and fill, the bank through global placement with its
floorplan and scan check, the equivalence of the placed bank netlist to its
RTL, and the early sign-off run of every level. It ends with a line `N
passed, N failed`, and took 20 minutes on 15 cores at commit `8ea89c5` in a
clean clone. At `7be98e9` all ten checks passed in a clean clone in 40
minutes, at low priority beside two sign-off runs and a layout.

Other targets: `make sim` (every bench run in Verilator and the four-state
simulator), `make synth` and `make equiv` (every level), `make
place-LEVEL`, `make final-LEVEL`, `make picture-LEVEL`, `make check-LEVEL`,
`make views-LEVEL` (a partition's abstract and timing views), `make
top-final` (the top to its merged GDS, after `make repair-wooler_tlb`, the
scripted repair of the routed top), `make eco-a1-LEVEL` and `make
views-a1-LEVEL` (the A1 ECO of each level and its views, under
`build/eco/LEVEL`, with the A1 GDS in `final.gds` there), `make handoff` (the top's abstract,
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
