# Tinos-RXV

Tinos-RXV is the selective-repeat receive validator of one 400GbE port of an RDMA SmartNIC, in ASAP7 at
1.05 GHz (952 ps). It takes one RoCE header per cycle, keeps a 256-PSN receive window for each of 2048
queue pairs, and answers with DMA placement commands, ACK/SACK requests and message completions. It is
built as a hub partition, four copies of a slice partition and a top level with the core-clock PLL, and
holds 40 memories (32 SRAMs in the slices and 8 register files in the hub).

![rxv_top routed](runs/images/rxv_top_routed_small.png)

The picture is the routed top of release 1.1 (commit e644422): the four slices 2 x 2 (the southern
pair mirrored), the hub spine between them from the slices' west edge to the PLL's halo, the PLL at the east end of the
spine, the top's capture and merge logic in the north and south strips and the spine channels, and the
output stage in the east column. The top's wires cross the partitions on M7 only.

## State

Release 1.1 is commit e644422. A clone of it whose build folder started empty ran `make signoff`:
every level from RTL to GDS, the whole sign-off with SIGNOFF PASS at the hub, the slice and the top,
and then the project's own checks, which all pass (scan shift, reset, flat timing, partition budgets,
SLVT share, idle power, equivalence). `make handoff`, `make handoff-check`, `make clock-out-latency`
and `make layout-figures` ran in the same clone (`runs/2026-12-25-release-1.1.rst`, excerpts in
`runs/signoff/2026-12-25-*-release-1.1.txt`). `signoff/pending` is empty, since no sign-off check
fails. The die is 1.6:1 with every channel between partitions within 12 um, and the floorplan check in
`make test` holds both. The RTL is frozen (see the specification's floorplan section for the
outlines).

Changes since release 1.0 (commit 5fb3f80):

- The hand-off reads on its own: one SDC for each level, mode and corner, with every port budget
  resolved to the reference pin that the sign-off run used, sourcing only the files beside it, and the
  sign-off run's SPEF.
- `make handoff-check` times the top flat from `build/handoff/` alone and matches `make flat-timing`
  to 0.0 ps in every figure (func and shift at SS and FF). `make flat-timing` now times the routed
  layouts with the same resolved SDC files, so its port paths count from the top sign-off's reference
  pins.
- The top's wires to the PLL's `ref_clk` and `clk_out` pins take the default routing rule, and the
  global route no longer overflows at the PLL (`runs/2026-12-25-pll-access.rst`).
- `test=idle` checks that the four slice gates and the merge gate stay closed through an idle stretch
  and open again on the wake, and every surviving mutant was read again against the specification.
- The integration notes read placements, pins and the grid from the release layout with `make
  layout-figures`.

One item of the closure plan is not met, and no sign-off check judges it. The top's global route
ends with 7 tracks of overflow on 7 GCell edges, none at the PLL. Each is one track over in layer
assignment, on or beside a column of via stacks under the top's M7 power straps in the strips, and the
router resolves every one with no violation. The best figure of the candidates tried was 5 tracks on 5
edges, also none at the PLL, with the PLL's pin notches widened in its LEF, which only the PLL's layout
could confirm. The hub's and the slice's global routes end with 13 and 1 tracks of overflow, also
resolved with no router violation, and were not looked at. The top carries 2,725 hold buffers, 327
more than release 1.0 (`runs/2026-12-24-hold.rst`), and no sign-off check judges their count.

`test=idle` reads the top's gates through `SLEEP_STATUS` once per ring cycle, so a gate that opens for
less than a ring cycle can be missed. The hub's queue gate shows at no port or register, and the mutant
that keeps it open survives (`tb/survivors`, `rxv_top:survivor-7`).

The top's recorded period in `runs/signoff.csv` stays 6.667 ns, the reference clock's. The sign-off
command records the period of the first clock of the design file, whose clocks are the ports that the
bench drives, and `core_clk` has no port (`runs/2026-12-25-pll-access.rst`).

| Target | Goal | Measured | Run |
|---|---|---|---|
| Die aspect ratio | 1.6:1 within 1%, long side east-west | 1.601:1 (477.25 x 298.08 um) | floorplan check of `make place-rxv_top`, local CI run of e644422 |
| Channels between partitions | at most 12 um | 11.98 um widest (column channel), spine 11.87 and 11.93 um | same floorplan check |
| Die area | at most 142,400 um2 | 142,259 um2 | same floorplan check |
| Partition utilization | partitions start at 62% | slice 65.0% routed (62% of its synthesized area at the outline); hub 24.8% routed, since the spine row sets its width (specification, floorplan section) | release 1.1 sign-off runs (utilisation figure) |
| Throughput | at least 99 headers per 100 cycles | 100 | bench `test=workload`, release 1.1 sign-off runs |
| Latency, hub input to east output | at most 22 cycles | 19 (18 with sleeping slices) | bench `test=latency`, release 1.1 sign-off runs |
| Same-QP gap | at most 8 cycles | 8 | bench `test=same_qp`, release 1.1 sign-off runs |
| Setup and hold, both modes, SS/TT/FF, extracted, 5% OCV | met | hub +27.3/+7.3 ps, slice +49.6/+10.0 ps, top +53.2/+2.9 ps | release 1.1 sign-off runs |
| Flat timing of the hierarchy | met | setup +53.1 ps (SS), hold +2.9 ps (FF) functional, +2.9 ps shift at FF; the same from the hand-off alone | `make flat-timing` and `make handoff-check`, release 1.1, sign-off parasitics |
| Partition budgets at the four slice placements | met | every pin inside its budget; closest `u_slice0/sleep_ack`, 640.6 of 672 ps | `make partition-budgets`, release 1.1 |
| SLVT share of cells | at most 32% | 4.6% slice, 18.3% hub, 7.5% top, 6.1% overall | `make slvt-share`, release 1.1 |
| Idle over full-load standard-cell power | at most 15% at TT | 4.0% at TT, 8.2% at SS (estimate: typical-only SRAM views) | `make idle-power`, release 1.1, sign-off parasitics |
| Static IR drop | 0.5% in a partition, 1.5% at the top | hub 0.24%, slice 0.19%, top 1.27% on VSS, 0.96% on VDD and 0.54% on VDDPLL (estimates) | release 1.1 sign-off runs |
| Coverage of lines and branches | at least 90% | 100% at every level | sign-off coverage check, release 1.1 |
| Mutants caught | 26 of 30 and 14 of 20 | top 27/20, hub 28/19, slice 27/19; every survivor with its reason in `tb/survivors` | sign-off mutant check, release 1.1 |
| Size | about 55,000 cells per slice, 30,000 in hub and top | 17,321 slice, 4,884 hub, 19,316 top (synthesis, sign-off size check); 22,088, 7,236 and 36,834 routed without fill, tap and decap cells (`make slvt-share`) | release 1.1 |

Size is an estimate in the specification, and the window already stands at its largest accepted value
(256). Power and IR figures rest on typical-only SRAM views and are estimates. The sign-off command's
IR check takes each memory's power from its Liberty view and the workload, above the specification's
6, 4 and 2 mW for a 256x128, a 256x64 and a register file.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, constraints, integration notes, risk table |
| `rtl/` | SystemVerilog of every level, one module per file |
| `views/` | PLL views (LEF, Liberty SS/TT/FF, model) and macro simulation models |
| `tb/` | Self-checking top-level testbench |
| `model/` | Python reference model, trace checker, Murphi protocol models |
| `constraints/` | SDC per level and mode |
| `flow/` | Layout scripts, one per stage |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |
| `signoff/` | Sign-off configurations, locked limits, pending items |
| `runs/` | Run table, run records, layout pictures |

## Building and testing

The build folder `build/` may be a link to a folder outside the checkout. The tools needed are the
synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD and OpenSTA,
KLayout, Verilator, Python 3.11 with pytest, and the sign-off command `signoff`, which is the project's
sign-off and must be installed on the machine.

    make test        # what CI runs: model and script tests, bench, coverage and mutants at every level,
                     # the flow through detailed routing, early sign-off, placed and routed slack and
                     # router violations against signoff/pending, scan shift, reset and equivalence checks
    make gds         # every level to GDS (gds-rxv_hub, gds-rxv_slice, gds-rxv_top)
    make signoff     # every level to GDS, the whole sign-off at hub, slice and top, then the project's own checks
    make handoff     # the views for chip integration in build/handoff (see Hand-off below)
    make handoff-check   # the flat timing of the top from build/handoff alone, against make flat-timing
    make layout-figures  # placements, pins and grid of the routed top, for the integration notes
    make model       # the Murphi models (outside CI)

The project's own checks, which cover what the sign-off command does not, are `scan-sim` (every chain of
every level), `reset-sim` (four-state, no control output unknown after reset), `flat-timing` and
`partition-budgets`, `slvt-share`, `idle-power` and `equivalence`. Each has a target that shows it
failing on a kept bad input (`check-sim-cases`, `check-timing-cases`, `check-slvt-cases`,
`check-power-cases`, `equivalence-cases`, and the pytest cases in `tests/`). `make handoff-check` fails
on an SDC that sources a missing file (`check-handoff-cases`, in `make test`).

## Hand-off

`make handoff` collects what the chip's integration needs into `build/handoff/`, with a folder for each
level (`rxv_top`, `rxv_hub`, `rxv_slice`) and one for the PLL. Every file is built by make from the
checkout and the routed database of its level. The parasitics are the whole sign-off run's own
extraction, so `make handoff` needs the sign-off runs (`make signoff`). Nothing in `build/` is
committed. `make handoff-check` then times the top flat from `build/handoff/` alone.

| File | Contents |
|---|---|
| `<level>.gds` | Layout. The top's has the partitions' layouts merged in. The PLL, the SRAMs and the register files are empty cells, since none of them has a layout. |
| `<level>.lef` | Abstract, with the real shapes within 2 um of the edge and the rest closed |
| `<level>_SS.lib`, `_TT.lib`, `_FF.lib` | Timing model of the functional mode, one session a corner, written with the sign-off run's SPEF |
| `<level>.v` | Routed netlist, without fill and tap cells |
| `<level>_SS.spef`, `_TT.spef`, `_FF.spef` | Parasitics of the whole sign-off run |
| `<level>_<mode>_<corner>.sdc` | Constraints of the modes `func` and `shift` at SS, TT and FF, with every port budget resolved to the reference pin that the sign-off run used at that corner, beside `rxv_common.sdc` and `<level>_crossings.sdc`, which they source. The header names the commit and the layout. |
| `core_pll/` | The PLL's LEF, Liberty (`ss`, `tt`, `ff`) and simulation model, from `views/core_pll/` |
| `manifest.txt` | Every file above with the commit of the checkout and its sha256 |

The timing models are written from the functional constraints with `set_driving_cell` left out, since
the model would otherwise count the clock port's driver into every arc. Views of several corners are
never written in one session, because the fast model would then take the slow clock-to-output. The
models are written from the sign-off run's SPEF (`build/<level>/signoff_views/`, `make signoff-views`),
the top's over the partitions' models of that extraction, so every file of the hand-off rests on one
extraction. The top's own sign-off reads the same partition models, and `make signoff-levels` writes
them between the partitions' runs and the top's. The top's layout reads the partitions' abstracts
and models written with the layout flow's SPEF (`build/<level>/abstract/`), since it must not wait for
the partitions' sign-off. Those models are not handed over. `make model-diff` compares the two sets.

The manifest marks the commit `-dirty` and counts the differing paths when `git status` lists any, so a
hand-off for release is made from a committed, clean checkout. Files that an earlier hand-off left and
this one no longer holds are removed from the folder.

Some limits of the views should be known before they are used:

- The platform has one set of extraction rules for every corner, and the sign-off run extracts once,
  so the three SPEF files of a level are the same file.
- The top's core clock starts at the PLL output inside the top, so the top's models have no arcs at
  the core-clock ports (`hdr_*`, `dma_*`, `ack_*`, `cpl_*`). Their budgets are given only in
  `rxv_top_func_<corner>.sdc`.
- The model writer leaves out path exceptions given with `-through` or `-to`, which can make a model
  tighter than the constraints.
- The committed constraints take their port budgets from the sign-off command's `at_mean_arrival`
  (`/opt/signoff/sdc.tcl`), which picks, at each corner, the register nearest the mean clock arrival.
  The hand-off's SDC files name that register instead, so they read alone, and there is one for each
  corner because the register differs by corner. They hold for the layout in their header only.

The view and extraction sessions run on `VIEW_THREADS` threads (by default `PNR_THREADS`), which can
be lowered on a busy machine. `PNR_THREADS` is part of every layout stage's hash, so a hand-off run
with another value would redo the whole flow.
