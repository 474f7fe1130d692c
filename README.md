# Tinos-RXV

Tinos-RXV is the selective-repeat receive validator of one 400GbE port of an RDMA SmartNIC, in ASAP7 at
1.05 GHz (952 ps). It takes one RoCE header per cycle, keeps a 256-PSN receive window for each of 2048
queue pairs, and answers with DMA placement commands, ACK/SACK requests and message completions. It is
built as a hub partition, four copies of a slice partition and a top level with the core-clock PLL, and
holds 40 memories (32 SRAMs in the slices and 8 register files in the hub).

![rxv_top routed](runs/images/rxv_top_routed_small.png)

The picture is the routed top of release 1.4 (commit a21165e): the four slices 2 x 2 (the southern
pair mirrored), the hub spine between them from the slices' west edge to the PLL's halo, the PLL at the
east end of the spine, the top's capture and merge logic in the north and south strips and the spine
channels, and the output stage in the east column. The top's wires cross the partitions on M7 only.
`runs/images/` also holds each level's spare groups over its routed layout (`*_spares.png`).

## State

Release 1.4 is commit a21165e. A clone of it with the locked files beside it and an empty build folder
ran `make gds` and `make -j2 signoff`: every level from RTL to GDS, the whole sign-off with SIGNOFF
PASS at the hub, the slice and the top, each with its lock check comparing the locked limits and bench
files, and the project's own checks, which all pass (scan shift, reset, flat timing in both modes,
partition budgets at all four slice placements, SLVT share, idle power, equivalence). `make handoff`,
`make handoff-check`, `make spare-cells`, `make clock-out-latency`, `make layout-figures`, `make
hold-buffers` and `make top-cells` ran in the same clone (`runs/2026-12-26-release-1.4.rst`, excerpts
in `runs/signoff/2026-12-26-*-release-1.4.txt`). `signoff/pending` is empty. The die is 1.6:1 at
142,259 um2 with every channel between partitions within 12 um, and the floorplan check in `make test`
holds both.

Changes since release 1.3 (commit 089a07d), each fault with a test that failed before its repair:

- A reference reset that took effect after the ring side had seen an apply's acknowledge lost the
  apply, and `PLL_STATUS.busy` cleared as if it had been made. The reference domain now reports its
  registered reset through the acknowledge's synchronizer, and the ring side requests the apply again
  when it sees that reset before the acknowledge has fallen; busy stays set until the new multiplier is
  on the pins. `reset_pll` sweeps the reset across an apply in 2.3 ns steps.
- A `SETUP_CMD` written in the rerun window of an earlier setup took its hold registers, so a core
  reset seen a little later had nothing to run again. `SETUP_STATUS.busy` now lasts until a core reset
  can no longer make the setup run again (9 ring cycles after its acknowledge falls), a setup written
  then is dropped with `dropped` set, and busy no longer dips for a cycle before a rerun. `reset_core`
  writes a second setup where it could displace the first and sweeps the reset over the first's busy
  flag.
- The core ports were timed from the mean register clock, which `core_clk_out`, the partners' clock,
  lags. Each core input's maximum delay and each core output's minimum delay now allow 60, 45 and 30 ps
  of that lag at SS, TT and FF, and the top's final layout stage, `make clock-out-latency` and the
  routed check in `make test` fail a layout that lags further. The release layout lags by 20.4, 19.0
  and 16.5 ps (constraints page, integration notes).
- The PLL's simulation model, which the hand-off carries, stopped Icarus Verilog at time 0 with an
  unknown multiplier. It now takes its rate only from a known multiplier and bounds every wait, and
  `make check-pll-model` runs it from unknown inputs in two event-driven four-state simulators.
- The interface page says what the design does for `hdr_ready` after a reset, the headers held for a
  stalled slice, bits outside a register's fields, `last_psn` and leaving a multiplier of 0.

The layouts were made again from RTL, since the hub's and the top's RTL changed. The slice's RTL and
constraints did not change, and its layout gives the same figures as in 1.3. The metal-only ECO
rehearsal's patches (`eco/rxv_slice/rehearsal.patch`, `eco/rxv_top/rehearsal.patch`) name nets of the
1.3 layouts, so they apply only at commit 089a07d (`make metal-eco-<level> ECO=rehearsal` there). They
stay in the tree outside the build and CI, beside `signoff/eco/`, whose configurations serve any
ECO'd layout.

| | Hub 1.3 | Hub 1.4 | Slice 1.3 | Slice 1.4 | Top 1.3 | Top 1.4 |
|---|---|---|---|---|---|---|
| Routed cells (fill, decap and taps apart) | 7,625 | 7,637 | 22,286 | 22,286 | 36,263 | 36,802 |
| Cell area (um2) | 1,023.18 | 1,023.53 | 3,397.48 | 3,397.48 | 5,157.11 | 5,201.84 |
| Utilization | 25.1% | 25.2% | 65.2% | 65.2% | 64.0% | 64.0% |
| Sign-off setup / hold (ps) | +33.2 / +7.2 | +25.8 / +6.7 | +31.7 / +9.9 | +31.7 / +9.9 | +49.2 / +10.5 | +62.2 / +11.6 |
| Top hold buffers |  |  |  |  | 715 | 986 |
| Leakage of own cells, TT / SS (uW) | 20.54 / 149.1 | 21.77 / 154.4 | 18.97 / 154.1 | 18.97 / 154.1 | 65.14 / 482.3 | 68.86 / 502.6 |
| `power_mw` | 42.81 | 32.41 | 45.52 | 43.70 | 236.42 | 215.99 |
| Global route overflow (tracks) | 10 | 25 | 0 | 0 | 13 | 10 |

The columns come from the clean runs of 089a07d and a21165e: the sign-off reports, `make hold-buffers`,
`make top-cells` (`TOP_CELLS_LEVEL` for the hub and the slice) and each level's final congestion table
of global routing. Utilization is the design area with blocks and taps over the die. The 1.4 top's setup
is taken on its core inputs with the 60 ps lag allowance in their budget. `power_mw` reads the activity
of the bench's workload run, whose setups now take longer, and the lower 1.4 figures were not traced
further (`runs/2026-12-26-release-1.4.rst`).

Open items, none of which a sign-off check judges:

- The hub's header inputs keep only 8.8 ps of their partition budget (`u_hub/hdr_data[89]`, 571.2 of
  580 ps, the top's inputs now arriving 60 ps later at SS by the lag allowance), and `hdr_ready` 10.5 ps.
- The top holds 986 hold buffers, 570 of them on slice results into `g_capture` (260 in 1.3), where the
  partitions' clock pins lead the capture registers by about 160 ps at FF. Why the new tree needs twice
  the 1.3 count there was not traced.
- The hub's global route ends with 25 tracks of overflow (10 in 1.3) and the top's with 10, not
  located in this release. The detailed router ends every level with no violation.
- The slice's sign-off setup stays +31.7 ps, below 1.2's +49.6 ps: its worst path,
  `u_loop.e1_entry[89]` to `u_loop.e2_highest[23]`, keeps 13 of its 25 cells RVT, since the layout
  flow's repair met its own 20 ps margin there (`runs/2026-12-25-release-1.3.rst`).
- A probe that drops the ring side's wait for the reference domain to be seen active passes the bench,
  as the hub's equivalent mutant does (`rxv_hub:survivor-23`).
- In the hub and the slice a spare flop's clock pin sits on the leaf of its nearest register, which
  may be gated and up to 62 um away; those pins are the slowest clock pins of each partition, about
  50 ps at SS with the flow's extraction, against sign-off's 60 ps at TT.
- `test=idle` reads the top's gates through `SLEEP_STATUS` once per ring cycle, so a gate that opens
  for less than a ring cycle can be missed. The hub's queue gate shows at no port or register, and the
  mutant that keeps it open survives (`tb/survivors`, `rxv_top:survivor-7`).
- The top's recorded period in `runs/signoff.csv` stays 6.667 ns, the reference clock's. The sign-off
  command records the period of the first clock of the design file, whose clocks are the ports that
  the bench drives, and `core_clk` has no port (`runs/2026-12-25-pll-access.rst`).

| Target | Goal | Measured | Run |
|---|---|---|---|
| Die aspect ratio | 1.6:1 within 1%, long side east-west | 1.601:1 (477.25 x 298.08 um) | release 1.4 sign-off runs, `make layout-figures` |
| Channels between partitions | at most 12 um | 11.98 um widest (column channel), spine 11.87 and 11.93 um | `make layout-figures`, release 1.4 |
| Die area | at most 142,400 um2 | 142,259 um2 | release 1.4 sign-off runs |
| Partition utilization | partitions start at 62% | slice 65.2% routed (62% of its synthesized area at the outline); hub 25.2% routed, since the spine row sets its width (specification, floorplan section) | release 1.4 sign-off runs |
| Throughput | at least 99 headers per 100 cycles | 100 | bench `test=workload`, release 1.4 sign-off runs |
| Latency, hub input to east output | at most 22 cycles | 19 (18 with sleeping slices) | bench `test=latency`, release 1.4 sign-off runs |
| Same-QP gap | at most 8 cycles | 8 | bench `test=same_qp`, release 1.4 sign-off runs |
| Setup and hold, both modes, SS/TT/FF, extracted, 5% OCV | met | hub +25.8/+6.7 ps, slice +31.7/+9.9 ps, top +62.2/+11.6 ps | release 1.4 sign-off runs |
| Partners' I/O delays (380, 520, 470 and 430 ps) from `core_clk_out` | met | met at sign-off with every core input later, and every core output held longer, by the lag allowance of 60, 45 and 30 ps at SS, TT and FF; `core_clk_out` lags the top's registers by 20.4, 19.0 and 16.5 ps | release 1.4 sign-off runs, `make clock-out-latency` |
| Flat timing of the hierarchy | met | setup +31.6 ps (SS), hold +9.9 ps (FF) in both modes | `make flat-timing`, release 1.4, sign-off parasitics; the same from the hand-off alone (`make handoff-check`) |
| Partition budgets at the four slice placements | met | every pin inside its budget; closest `u_hub/hdr_data[89]`, 571.2 of 580 ps | `make partition-budgets`, release 1.4 |
| SLVT share of cells | at most 32% | 3.4% slice, 15.6% hub, 7.6% top, 5.2% overall | `make slvt-share`, release 1.4 |
| Idle over full-load standard-cell power | at most 15% at TT | 3.71% at TT, 7.59% at SS (estimate: typical-only SRAM views) | `make idle-power`, release 1.4 |
| Static IR drop | 0.5% in a partition, 1.5% at the top | hub 0.20%, slice 0.12%, top 1.07% on VDD, 0.96% on VSS and 0.54% on VDDPLL (estimates) | release 1.4 sign-off runs |
| Coverage of lines and branches | at least 90% | 100% at every level | sign-off coverage check, release 1.4 |
| Mutants caught | 26 of 30 and 14 of 20 | top 27/19, hub 28/19, slice 27/19; every survivor with its reason in `tb/survivors` | sign-off mutant check, release 1.4 |
| Size | about 55,000 cells per slice, 30,000 in hub and top | 17,321 slice, 4,879 hub, 19,337 top (synthesis, sign-off size check); 22,286, 7,637 and 36,802 routed without fill, tap and decap cells, spares included (`make slvt-share`) | release 1.4 |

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
                     # router violations against signoff/pending, the lag of core_clk_out, the spare-cell
                     # cases, the metal-only ECO's patch refusals, the PLL model from unknown inputs,
                     # scan shift, reset and equivalence checks
    make gds         # every level to GDS (gds-rxv_hub, gds-rxv_slice, gds-rxv_top)
    make signoff     # every level to GDS, the whole sign-off at hub, slice and top, then the project's own checks;
                     # under make -j2 the checks that read only the layouts run beside the levels
    make handoff     # the views for chip integration in build/handoff (see Hand-off below)
    make handoff-check   # the flat timing of the top from build/handoff alone, against make flat-timing
    make layout-figures  # placements, pins and grid of the routed top, for the integration notes
    make hold-buffers    # the routed top's hold buffers by the kind of path that each serves
    make top-cells       # count, area and TT and SS leakage of the routed top's own cells and hold buffers
    make spare-cells     # spare cells of every routed level by kind, their share and spread, with pictures
    make model-diff      # the partitions' models of the flow's and the sign-off extraction compared
    make metal-eco-rxv_slice ECO=NAME   # metal-only ECO of a routed level with eco/rxv_slice/NAME.patch
    make model       # the Murphi models (outside CI)

The project's own checks, which cover what the sign-off command does not, are `scan-sim` (every chain of
every level), `reset-sim` (four-state, no control output unknown after reset), `flat-timing` and
`partition-budgets`, `slvt-share`, `idle-power` and `equivalence`. Each has a target that shows it
failing on a kept bad input (`check-sim-cases`, `check-timing-cases`, `check-slvt-cases`,
`check-power-cases`, `equivalence-cases`, and the pytest cases in `tests/`). `make handoff-check` fails
on an SDC that sources a missing file (`check-handoff-cases`, in `make test`). `make check-pll-model`
runs the PLL's simulation model from unknown inputs in two simulators and fails when time stops, and
`check-pll-model-cases` shows it failing on a model that stalls at time 0 (both in `make test`). The metal-only ECO stage
refuses a patch that names a cell that is not in the database, would add or move a cell, or has a line
that it cannot parse (`check-eco-cases`, in `make test`, on a small DEF; the patch format is in
`doc/integration.rst`). The two reports of the
routed top, `make hold-buffers` and `make top-cells`, fail on a missing input, on a line that they
cannot read and on a SPEF that was not extracted from the database they read: its design name must be
the block's, with one `*D_NET` for every routed signal net and none for another net
(`scripts/spef_match.tcl`). Their cases (`check-hold-cases`, `check-top-cells-cases`, in `make test`)
read the placed top with the small SPEFs of `tests/cases/`.

Every level carries groups of spare cells for metal fixes, one cell of each kind in
`flow/spare_mix.tcl` per group, named `spare_gNNN_kind`. `make spare-cells` reads each routed DEF
and writes `build/spare_cells/LEVEL.txt` with the count and area of each kind, the spares' share of
the level's standard-cell area (fill, decap and taps apart), the complete groups, and the standard
cell farthest from a complete group, measured from its centre to the group's bounding box. A
picture of each level frames its groups (`LEVEL.png`) and `summary.txt` gathers the three levels.
The check fails where the share lies outside 1% to 4%, where a cell lies more than 30 um from
every complete group, and on a group that lacks a kind, a spare named or built off the mix, a
missing layout or an unparsed line. `SPARE_LAYOUTS=DIR` reads the layouts of another build folder
and `SPARE_DIR` sets where the report goes. A small block and eleven bad copies of it show each
failure (`check-spare-cases`, in `make test`).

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
| `<level>_spares.csv` | Every spare cell with its master, location, orientation and group (`scripts/spare_list.py`) |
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
