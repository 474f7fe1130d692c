# Tinos-RXV

Tinos-RXV is the selective-repeat receive validator of one 400GbE port of an RDMA SmartNIC, in ASAP7 at
1.05 GHz (952 ps). It takes one RoCE header per cycle, keeps a 256-PSN receive window for each of 2048
queue pairs, and answers with DMA placement commands, ACK/SACK requests and message completions. It is
built as a hub partition, four copies of a slice partition and a top level with the core-clock PLL, and
holds 40 memories (32 SRAMs in the slices and 8 register files in the hub).

![rxv_top placed](runs/images/rxv_top_placed.png)

The picture is the top after placement: the four slices 2 x 2 (the southern pair mirrored), the hub
spine between them, the PLL with its halo at the east end of the spine, and the top's merge logic in the
north and south strips and the east column.

## State

The design is not signed off. Every level is synthesized and placed at 952 ps, and the bench passes on
the RTL. Clock trees, routing, GDS and the whole sign-off run come next. Open items stand in
`signoff/pending` and `tb/pending`.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Throughput | at least 99 headers per 100 cycles | 100 | bench `test=workload`, commit 9d1e7da (runs/2026-12-23-bench.rst) |
| Latency, hub input to east output | at most 22 cycles | 19 (18 with sleeping slices) | bench `test=latency`, commit 9d1e7da |
| Same-QP gap | at most 8 cycles | 8 | bench `test=same_qp`, commit 9d1e7da |
| Placed WNS at SS, 952 ps, scan flops, 5% OCV | no worse than -48 ps | 0 ps at every level (worst slack +67.6 hub, +101.9 slice, +88.1 top) | runs/runs.csv run 3, commit 9d1e7da |
| SLVT share of cells | at most 32% | 0.2% hub, 0.6% slice, 1.8% top (placed) | run 3 |
| Setup and hold in both modes, per level and flat | met | not run (no routed layout yet) | |
| Idle over full-load standard-cell power | at most 15% at TT | not run | |
| Static IR drop | at most 2% in total | not run | |
| PLL pin timing, both modes | met | not run at sign-off | |
| Size | about 55,000 cells per slice, 30,000 in hub and top | 17,334 slice, 4,886 hub, 19,279 top (synthesis) | runs 1 and 2 |

Size is an estimate in the specification, and the window already stands at its largest accepted value
(256), so the slice stays at 17,334 cells. Power and IR figures, once run, rest on typical-only SRAM
views and are estimates.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, constraints, integration notes, review table |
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
Verilator, Python 3.11 with pytest, and the sign-off command `signoff`, which is the project's
sign-off and must be installed on the machine.

    make test        # model tests, floorplan rule cases, bench at every level, flow through placement,
                     # early sign-off and the placed slack rule (this is what CI runs)
    make place       # synthesis and placement of every level
    make model       # the Murphi models (outside CI)
    signoff run signoff/rxv_top.toml --only lock,design,bench
