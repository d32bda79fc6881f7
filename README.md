# Manakin-TRU

Manakin-TRU is the transaction-layer ordering and tag reorder unit of one die-to-die coherent link.
It gives each read from the coherent mesh a link tag, packs request and snoop-response headers into 256-bit flits for the die-to-die adapter, reassembles the half-line beats that return out of order into 64-byte lines, and releases the lines to the mesh, ordered-class reads in request order and the rest in turn across four banks.
It is built for ASAP7 at 943 ps as a top level (tru_top) with two hardened partitions, tru_tx once and tru_bank four times, and 14 SRAM macros.

![tru_top placed in its new shape](runs/tru_top_placed.png)

The layout is not signed off. Both partitions, rebuilt 78.84 um tall for the top's 22.95 um bands, end `SIGNOFF PASS` in the sign-off command on their own GDS, and stepping B of tru_bank ends `SIGNOFF PASS` too. The top has been rebuilt on its new floorplan (633.96 x 126.9 um) with the designed clock trunk, and with the snoop queue and the fab_out pins at the east end of the north band (commit 29a7961). After the tree it meets setup and hold with a register skew of 27.0 ps at SS and 1,930 hold cells, and global routing ends with no overflow, but setup on global route parasitics misses by 191.7 ps after repair, on receive beat nets that the router sent round the strip (below), so it is not signed off in this shape. The top's last sign-off run is of its first build (16.2 um bands), which ended `SIGNOFF FAIL`. What is open stands in signoff/pending and in the list below.

RTL freeze: the RTL is frozen at commit e123eed. From then on an RTL change needs a reason from a report, a review or a failing test, named in its commit.

## Targets and results

Partition figures are from their sign-off runs at commit 29b06e1 on the layouts of the rebuild (runs/route_tru_bank.rst, runs/route_tru_tx.rst). Top figures marked "first build" are from the top's sign-off run at f8ad308 on the layout built at ef5375a (runs/route_tru_top.rst); those marked "rebuild" are from the flow's own reports of the top built from commit 29a7961 to global routing (runs/grt_bands_tru_top.rst, section "The snoop queue at the east end"), which are not sign-off figures. Paths through the SRAMs and register files rest on the kit's typical-only Liberty with a 10% derate, so their slack is an estimate.

| Target | Specification | Measured |
|---|---|---|
| clk_core setup at SS, 5% OCV | 943 ps | sign-off: tru_bank +104.2 ps, tru_tx +122.9 ps; top, first build -1,883.6 ps; top, rebuild: met after the tree, -191.7 ps after repair at global routing (51 endpoints, receive beat nets to bank 0) |
| Hold at SS and FF | 5 ps uncertainty | sign-off: tru_bank +7.4 ps, tru_tx +9.0 ps (both at FF); top, first build -271.3 ps at FF; top, rebuild: +100.4 ps at SS and +43.4 ps at FF at global routing |
| Cells placed | about 109,000 | 11,367 in each tru_bank and 21,978 in tru_tx in layout (with taps, trees and hold cells); top 28,963 at global routing in the rebuild |
| tru_tx / tru_bank / tru_top cells synthesized | 21,000 / 19,000 / 12,000 | 19,282 / 9,057 / 11,434 |
| Utilization at placement | 53% per partition | 52.3% (tru_bank), 53.2% (tru_tx); 54.1% and 57.7% in the final layouts |
| Die area | at most 9,750 / 7,800 / 84,000 um2 | 9,579 um2 (tru_bank, 121.5 x 78.84 um), 7,663 um2 (tru_tx, 97.2 x 78.84 um), 80,450 um2 (top rebuild, 633.96 x 126.9 um, 5.0 to 1) |
| Channels between partitions | at most 12 um | 8.1 um in the rebuild's floorplan |
| Max transition | 150 ps | sign-off electrical passes at both partitions; top, first build: 5,249 pins over, most on its unbuffered scan enable, which the flow now buffers |
| Clock slew at registers | 60 ps at TT | 32.7 ps (tru_bank), 32.6 ps (tru_tx); top, rebuild: 36.6 ps at global routing |
| Port registers against the clock mean | 5% of the period, 47.15 ps | 17.8 ps (tru_bank), 14.2 ps (tru_tx); top, rebuild: -14.5 to +4.9 ps at SS and -13.4 to +19.0 ps at FF at global routing |
| Static IR drop | 1.0% per partition, 2.0% at the top | 0.75% (tru_bank), 0.54% (tru_tx), fed at the top's M7 crossings; top, first build 55.5% (a band rail with no via, fixed in the grid), rebuild not analysed |
| DRC, LVS | no errors | 0 and clean at both partitions; top not checked in the rebuild |
| Hold cells | well under 10% of cell area | 1,142 (6.5%) in tru_bank, 1,449 (3.9%) in tru_tx (flow final reports of the rebuild); top, rebuild: 1,930 (6.1%) after the tree, 1,996 (5.7%) at global routing |
| Receive throughput | 1000 flits per kcycle | 1000 (bench, test=workload, in each partition's sign-off run) |
| Transmit throughput | 1000 flits per kcycle | 1000 |
| Release throughput | 500 lines per kcycle | 500 |
| Tag return | at most 6 cycles | at most 6 cycles (targets script on the bench logs of the top's sign-off run at f8ad308) |
| Coverage | 90% of lines and branches | tru_tx 100% / 98.8%, tru_bank 100% / 100% (sign-off runs at 29b06e1); top 100% / 99.2% (`make ci` at 34fd0ca) |
| Mutants | 85% of 30, 70% of 20 in control | tru_tx 28 of 30 and 20 of 20, tru_bank 26 of 30 and 18 of 20 (sign-off runs at 29b06e1); top 29 of 30 and 19 of 20 (`make ci` at 34fd0ca) |

TAGS_PER_BANK is 64, the largest value accepted. The first estimate of 109,000 cells was high; the synthesized design is about 67,000 cells and nothing is added to reach a size (the plan gives the reason).

## Stepping B

B raises hold uncertainty to 10 ps and lowers the max transition to 100 ps, by an ECO on each level's routed A database (eco/, `make eco-LEVEL`, `make signoff-LEVEL_b`). checks/eco_touch.py reports the instances touched against 3%, the SLVT share against 35% and the hold buffers' share of cell area against 10%.

| Level | Pins over 100 ps before the ECO | Instances touched | After the ECO (its own timing, B's SDC) | B sign-off |
|---|---|---|---|---|
| tru_bank | 410 at SS | 364 of 12,366 (2.94%): 321 added, 43 resized (second round, 10% slew margin) | setup +32.8 ps at SS, hold +3.7 ps at FF, no pin over 100 ps | SIGNOFF PASS, 29 checks (setup +97.4 ps at SS, hold +3.7 ps at FF with 10 ps of uncertainty, IR 0.75%) |
| tru_tx | 1,093 at SS | 520 of 22,978 (2.26%): 498 added, 22 resized (third round, 7% slew margin; the router stopped with DRT-1231 and every signal net was routed again) | setup -43.8 ps at SS, hold -2.4 ps at FF, 5 pins over 100 ps | SIGNOFF FAIL, 27 checks passed; slew (5 pins, worst 116 ps) and hold (-2.4 ps at FF, 1 endpoint) failed; setup passed |
| tru_top | not run: the top in the new shape is not routed | | | |

The partitions' B runs are on the rebuilt A layouts signed off at 29b06e1 (runs/eco_tru_bank.rst, runs/eco_tru_tx.rst). tru_bank's row is from the present ECO script (fbb60ad: the first pass as in the second round, then a second pass, a run of its own on the first pass's routes, which found nothing to repair); its sign-off run at 6d1ed11 ended SIGNOFF PASS with 29 checks passed. B's sign-off figures count 10 cells of tru_bank as moved where checks/eco_touch.py counts none; with them the count is 374 (3.02%), and the difference was not traced.

## Open

- The top in its new shape is not signed off. With the snoop queue beside its fab_out pins at the centre of the north edge (4e46ef5), the queue's read-mux nets were routed round the partitions (setup -477.1 ps after repair at global routing). With the queue and the pins at the east end of the north band (29a7961), the queue's paths are met, but the header bus that it needs leaves the receive registers eastward in the south band, and global routing clears its overflow there by sending receive beat nets round the strip: setup -191.7 ps after repair at global routing, on u_receive.beat_data[140] to bank 0 (runs/grt_bands_tru_top.rst). Three other places for the queue (the south band east of bank 3, round bank 3's east end, the north band with the east channel) overflowed in global routing. Detailed routing of that placement came down to 29 markers, on the clock trunk's wide M5 turns and beside the west clock pin, and had not finished.
- The count of long nets across the bands (checks/band_tracks.py) still reads 85% of the M4 and M6 tracks in the south band and 100% in the north band at their fullest points, against the 50% aim; global routing carries the rest on M2.
- The global route stage still allows congestion in its incremental routes and skips antenna repair; its first route needs neither, and they come out once an incremental route is seen clean.
- The top's feed points and the partitions' crossing points are generated from the top's floorplan (flow/tru_top/power_sources.py, flow/common/partition_sources.py); tru_bank is fed at u_bank0's M7 phase, and the other three banks stand at other phases.
- Stepping B: tru_tx's third round (7% slew margin, 2.26% touched) routed in full after DRT-1231 and left 5 pins over 100 ps and one hold miss of 2.4 ps in sign-off. The ECO now has a second pass, a run of its own on the first pass's database and parasitics, that repairs only where B's limits are still broken; it has not yet run on tru_tx. The top's B needs a routed A top.
- `make handoff` builds both steppings' views with a manifest, but needs every level's sign-off run on its current layout, which the top does not have. No release is tagged.

## Layout of the repository

| Path | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; tru_pkg holds the sizes |
| macros/ | behavioural models of the fakeram7 and fakeregfile macros |
| tb/ | self-checking top-level testbench and the four-state reset bench |
| model/ | Python reference model, its tests and the generator of tests/cases/ |
| formal/ | Murphi models of the messages and of the release pipeline |
| flow/ | OpenROAD-flow-scripts configurations, constraints and hook scripts per level |
| signoff/ | sign-off configurations, the specification's locked limits and the pending list |
| checks/ | own checks that the sign-off command does not make |
| doc/ | plan, interface specification, partition timing, design review |
| runs/ | run records and layout pictures |

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog 13, KLayout and the ASAP7 kit under $FLOW_HOME/platforms/asap7. `make model` needs rumur (Debian package) and runs outside CI. The model tests need pytest, which CI installs.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command of CI: model tests, lock, design, bench, coverage and mutants at every level, the flow through placement (the top against the placed partitions' views), early sign-off at every level, the four-state check and the floorplan checks |
| `make place-LEVEL` | synthesis, floorplan and placement of one level, with its placed timing report |
| `make gds-LEVEL` | one level from its sources to GDS; each stage runs again only when the content of its inputs changed |
| `make signoff` | every level to GDS, the sign-off command on each (partitions first) with its row in runs/signoff.csv, the scan chain report and the scan shift, flat timing and targets scripts, then stepping B's ECO and sign-off at every level |
| `make signoff-LEVEL` | the sign-off command on one level's built layout |
| `make eco-LEVEL`, `make signoff-LEVEL_b`, `make signoff-b` | stepping B's ECO on one level's routed A database, its sign-off, and B's sign-off of every level with the touch report |
| `make handoff` | both steppings' GDS, LEF, Liberty, netlist, SPEF and SDC by mode of each level in build/handoff/, with a manifest |
| `make band-tracks`, `make scan-chains` | the long nets across the top's bands against their tracks, and every chain's length at every level |
| `make model` | the Murphi models |
| `make xcheck` | the four-state reset check |
