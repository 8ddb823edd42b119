# quoich-gbx

quoich-gbx is the cut-through speed-mismatch gearbox between four 400G
Ethernet ports and the switch fabric of a 51.2 Tb/s switch. Each port runs as
1x400G, 2x200G or 4x100G. On the lane side a port moves two 257-bit blocks a
cycle each way, with alignment markers stripped on receive and marker slots
opened on transmit. On the fabric side it moves one credited 514-bit beat a
cycle each way. Transmit packets are held in a staging bank of nine
`fakeregfile_128x64` macros until their share has arrived, and jumbo packets
from slow sources borrow an overflow pool of three `fakeram7` macros in the
top. The block is built in ASAP7 at 1.0625 GHz with OpenROAD-flow-scripts and
project Tcl hooks: four copies of the hardened partition `gbx_port` and the top
`gbx_top` with the pool, an AHB-Lite register file and test access (IEEE
1500-style wrappers, eight scan chains, MBIST on all 39 macros).

![gbx_port routed](runs/gbx_port_final.png)

The design is not signed off. The partition `gbx_port` is rebuilt from
its RTL (run port-7), routed to zero router violations, finished to GDS and
judged by a whole `signoff run` (SIGNOFF OPEN: 24 checks pass; IR drop,
slack and electrical stand in `signoff/pending`). The top `gbx_top` (run
top-4) is routed with 101 router violations left, finished to a GDS that
holds the four copies, and judged by its first whole `signoff run`
(SIGNOFF FAIL: 18 checks pass; structure, crossings and equivalence fail
with no pending row when the run began, and routing, IR drop, DRC, LVS,
slack, clocks, electrical and levels stand in `signoff/pending`;
runs/gbx_top_run4.rst).

![gbx_top finished](runs/gbx_top_final.png)

## Targets and results

Figures are from the RTL of commit 8c1d5a7 (frozen) and the flow of the
commit that records them, in runs port-7 (partition) and top-4 (top).
Figures that rest on the typical-only SRAM views are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, lowest over ports and directions | at least 0.99 beats a cycle | 1.00 | bench `+test=saturation` |
| Receive latency without contention | at most 7 cycles | 7 | bench `+test=latency` |
| Transmit latency without contention, once release is due | at most 9 cycles | 8 | bench `+test=latency` |
| Transmit underruns in the peak-load run | 0 | 0 (transmit fill 51.7%, receive fill 70.6%) | bench `+test=workload` |
| Coverage, lines / branches | at least 90% | partition 98.7 / 97.7%, top 98.8 / 98.2% | `make bench` |
| Mutants caught, all modules / control logic | 26 of 30 / 14 of 20 | partition 26 / 19, top 26 / 17 | `make mutants`, sign-off run port-7 |
| Partition size | 24,000 placed cells planned, ceiling 48,000 | 32,455 after synthesis, 52,702 standard cells in the final netlist, 12,960 of them hold buffers (`COMPACT_BLOCKS` = 6): over the ceiling | run port-7, runs/gbx_port_run7.rst |
| Top's own size | 18,000 planned, ceiling 36,000 | 22,398 after synthesis, 35,440 placed (8,500 port buffers); 42,117 after the tree and the shift session (2,560 and 3,109 hold buffers) | run top-4, runs/gbx_top_run4.rst |
| Partition utilization | 52% | 50.1% at synthesis in a 137.1 by 118.8 um outline, 70% routed (macros included) | run port-7 |
| Partition routing | no violation | 0 after 6 passes (20,672, 4,668, 4,038, 206, 10, 0), 41 min on 8 threads; sign-off routing, DRC and LVS pass | run port-7 |
| Partition sign-off | SIGNOFF PASS | SIGNOFF OPEN: 24 checks pass (DRC, LVS, routing, equivalence, gate-level bench, crossings, clocks, constraints among them); open: ir, slack, electrical | sign-off run port-7, runs/gbx_port_run7.rst |
| Partition setup and hold, every mode, SS, TT and FF | met | func and mbist: setup -124.6 ps (476 endpoints), hold -15.6 ps at FF (5 endpoints); shift and capture: hold -43.3 ps at SS (8 endpoints) | sign-off run port-7 |
| Partition power at the peak-load workload | 70 to 90 mW planned | 116.1 mW (estimate: typical-only SRAM power) | sign-off run port-7 |
| Partition static IR drop | at most 1.0% | 0.72% VDD, 1.07% VSS (estimate: typical-only SRAM power); maps runs/gbx_port_ir_vdd.png, runs/gbx_port_ir_vss.png | sign-off run port-7, `make ir-maps` |
| Top clock tree | top registers with the copies' registers | copies' clock pins within 10 ps of each other (92 ps apart before); gate groups 799 to 836 ps and ungated registers 802 ps against the copies' 808 ps at SS (views of the partition's tree) | run top-4, runs/gbx_top_run4.rst |
| Top setup and hold, every mode, SS, TT and FF | met | sign-off: func setup -805.2 ps at SS (5,022 endpoints), hold -133.1 ps at SS; shift hold -361.0 ps; output hold -50.8 ps at FF. Flat across both levels: func -805.2 / -133.1 ps at SS, -370.4 / -149.1 ps at FF | sign-off run top-4, `make flat-timing` |
| Top routability | no overflow, no router violation | global route 311 overflow after 10 extra iterations (run top-3: 13,059); detailed route 101 violations after 9 passes (19,004, 3,539, 2,881, 196, 109, 107, 107, 106, 101), 72 min on 10 threads | run top-4 |
| Constraints, both levels | signoff's early checks | partition: all pass; top: all pass but the chain-end bounds on the unstitched floorplan | `make early`, CI |
| Protocol models | no error, no deadlock | both pass, 4.4 and 1.8 million states | `make model` |
| SLVT share | at most 35% of cells | 7.1% partition, 6.5% top (final netlists) | run port-7, run top-4, `make check-floorplan` |

## RTL freeze

The RTL is frozen at commit 8c1d5a7. After it, an RTL change needs a reason
from a report, a review or a failing test, and coverage runs in CI. The
outline at freeze is a partition die of 137.106 by 118.8 um (50.1%
utilization at synthesis, counted with the macros) and a top die of 579.474
by 241.38 um.

## Closed and open

Closed: the interface specification, the specification with its floorplan,
clocking and derivations, the review table, two Murphi models, the full RTL of
both levels, the self-checking testbench with ten runs passing at both
levels, coverage and the mutation bar at both levels, constraints for the
modes `func`, `shift`, `mbist` and a capture scenario at both levels, the
partition to GDS with a whole sign-off run (run port-7), the top to GDS
(run top-4), the netlist simulations on both final netlists (four-state
reset, scan flush through all eight chains in WS_INTEST, WS_EXTEST and
WS_BYPASS with one copy and all four, wrapper, MBIST of all 39 macros with
a faulty-macro run, and the planted faults, each failing: `make sim`,
`make sim-faults`), the floorplan, scan and SLVT checks on both final
layouts (`make check-floorplan`, 23 of 23; SLVT 7.1% and 6.5%), and
scan-shift hold repaired in the flow at both levels
(`flow/common/shift_hold.tcl`).

Open, each with its figure in `signoff/pending`:

- Partition (run port-7, runs/gbx_port_run7.rst): 52,702 standard cells
  against the ceiling of 48,000, 12,960 of them hold buffers from a 15 ps
  hold margin that also held the scan links; functional setup -124.6 ps
  (bank address paths through those buffers, no repair after global
  routing), hold -15.6 ps at FF, shift hold -43.3 ps at the scan inputs,
  21 pins over the slew limit, and static IR drop on VSS 1.07% against
  1.0% in the row over the bank macros' upper edges.
- Top (run top-4, runs/gbx_top_run4.rst): GDS made; its first whole
  sign-off run found functional setup -805.2 ps and hold -133.1 ps at SS,
  shift hold -361.0 ps, 5,224 pins over the slew limit (the scan enable
  reached 4,180 scan flops unbuffered, fixed in the flow since), 101
  routing markers and one short at M5 lane pins on the south edge, 24
  unread inputs not yet allowed, 6,668 unlisted crossings into the copies'
  pins, an equivalence failure whose cause is not yet found, and an IR
  check that could not run (bump sources off the drawn M9 straps, fixed
  since; run alone, it read VDD 6.2% and VSS 7.6% against 1.4%, maps
  runs/gbx_top_ir_vdd.png and runs/gbx_top_ir_vss.png, estimates). It
  holds 42,117 cells against the ceiling of 36,000 (8,500 port buffers,
  5,669 hold buffers). The run also found four DRC markers (M5 bends at
  the same south-edge pins) and clock port skew over the bound on `clk_fab`
  (136 ps against 100) and `tck` in shift; its verdict is SIGNOFF FAIL. Flat timing across both levels (`make flat-timing`) read
  func setup -805.2 ps and hold -133.1 ps at SS, -370.4 ps and -149.1 ps
  at FF, and shift hold -67.2 ps at SS and -127.7 ps at FF; the copies'
  port registers arrive 107 ps apart at SS and the top's registers at the
  pool ports 110 ps after the copies' mean, against 30 ps.
- No timing exception inside one clock has its proof or bench assertion
  yet (the scan links' hold in `func` and `mbist`, which rests on the scan
  enable being held low there).
- The refill margin at 1x400G under a fabric backlog is thin (5.3 cycles, see
  the specification, section Refill rate and margin). No directed run has
  probed it yet.

## Building and testing

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, Yosys
with `read_slang`, Verilator 5 and Icarus Verilog 13, and Debian's `rumur` for
the protocol models. `build/` holds every result and may be a link to a cache
folder.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, bench, coverage and mutants at both levels, the partition's flow through global placement and its abstract, the top through its floorplan, early constraint checks at both levels and the floorplan check; prints `ci: N passed, N failed` |
| `make bench` | `signoff run --only lock,design,bench,coverage` at both levels |
| `make model` | both Murphi models and their rule mutants (outside CI, about 6 minutes) |
| `make port-synth port-floorplan port-place port-cts port-route port-finish port-abstract` | the partition's flow stage by stage, each restarting from the database of the stage before; `FLOW_THREADS` pins the threads (8); `make port-eco ECO_MODE=func` runs the ECO script on the routed database (not yet in the flow) |
| `make top-synth top-floorplan top-place top-cts top-route top-finish` | the top's flow |
| `make` | both levels to GDS and the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) in `build/handoff` |
| `make early` | `signoff run --early` on both placed levels |
| `make sim`, `make sim-faults` | the netlist testbench on the final databases: four-state reset (Icarus), scan flush through every chain in WS_INTEST, WS_EXTEST and WS_BYPASS with one copy and all four, wrapper, MBIST of all 39 macros; the fault runs must each fail (a broken chain link, a lost reset, a crossed instruction bit, a stuck macro bit); about 50 and 35 minutes |
| `make flat-timing` | flat timing of both levels in sta, every mode at SS and FF, from the sign-off runs' netlists and parasitics, with the clock arrival at the port registers of each copy and of the top |
| `make ir-maps` | pictures of the static IR drop of each level and supply from the sign-off runs' node voltages, in `build/ir` |
| `make signoff` | both levels to GDS, the whole sign-off run of both levels, then flat timing, the netlist simulations and the floorplan check |

## Layout

| Directory | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/lib/` holds the SRAM, clock gate, clock multiplexer, synchronizer and scan anchor wrappers, `rtl/model/` the model of `fakeregfile_128x64` |
| `tb/` | testbench, reference model and test plan |
| `model/` | Murphi models of the transmit messages and the pool allocator |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configuration and hooks for both levels |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | specification, interface specification, integration notes, review table |
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | bench cases from the models and bad inputs for the floorplan check |
