# Gwyniad-UPF

Gwyniad-UPF is the 5G user-plane rule-match and GTP-U edit engine of a DPU, one slice for each 400 Gb/s port. It takes
a 128-byte header every two cycles, 600 Mpps at 1.2 GHz. It parses outer IPv4, UDP and GTP-U with the PDU session
container and the inner five-tuple, looks the flow up in two candidate buckets of 4 slots in different banks, counts
the winning rule and runs its two-rate meter, and removes or builds the tunnel headers. Misses are punted to the Arm
cores. It is built in ASAP7 in three levels: the top `upf_slice`, the header pipeline `hdr_pipe`, and the rule bank
`rule_bank`, placed four times from one abstract, with 32 SRAM macros in all.

<img src="runs/43/upf_slice_gds.png" width="360" alt="upf_slice GDS: four banks around the spine, hdr_pipe on the south edge">

## Release 2.5

Release 2.5 times each mode as the plan runs it: `func` holds `scan_en` low and times no shift path, `shift` times
`scan_en` as a signal at 100 MHz, and hold is repaired with both modes loaded. `make check-clocks` holds every tree to
its skew bound and insertion delay, and the partitions' leads in flat timing (runs 41 to 43). Its candidate build,
run 43, gives SIGNOFF PASS at all three levels, but misses three targets of the project's own, so no release run was
made and release 2.5 is not released: `hdr_pipe` draws 45.849 mW against 45.490 mW (`make check-targets`), global
routing after the tree leaves one track over on one M6 edge in the bank and at the top (`make check-floorplan-LEVEL`),
and the top's hold at FF is +3.9 ps against the 5 ps margin. Release 2.4 is commit 44e6311 (doc/release.rst).

## Targets and results

Release 2.4's figures are run 40's, release 2.3's run 36's. Sources are sign-off checks and make targets.

| target | specification | release 2.5 | release 2.4 | source |
|---|---|---|---|---|
| power, TT | each level within release 2.1's: bank 37.956, hdr_pipe 45.490, top's own 3.721, slice 201.032 mW | slice 200.421 mW; bank 37.749, **hdr_pipe 45.849 (miss)**, top's own 3.576 mW | slice 199.744 mW; bank 37.674, hdr_pipe 45.490, top's own 3.559 mW | sign-off `power`, `check-targets` |
| power at SS and FF | estimates beside sign-off's TT | not run for 2.5 | slice 183.9, 189.6, 199.0 mW; banks 147.2 mW | `power-corners`, `power-banks` |
| clock, `func` | 1.2 GHz at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty; setup at least 5 ps | bank +28.7, hdr_pipe +12.6, top +25.2 ps; flat +19.3 ps | bank +17.1, hdr_pipe +7.0, top +21.7 ps; flat +8.4 ps | sign-off, `flat-timing` |
| hold | 8 ps uncertainty at SS and FF; at least 5 ps | bank +11.3, hdr_pipe +9.0, **top +3.9 ps (miss)**; flat +7.4 ps | bank +11.5, hdr_pipe +11.8, top +12.1 ps; flat +11.9 ps | sign-off, `flat-timing` |
| mode `func` | `scan_en` low, no shift path timed | none at any level (2.4: 4,696, 22,056 and 1,935 endpoints) | timed at 833 ps | `check-scan-paths` |
| mode `shift` | scan shift at 100 MHz, `scan_en` timed | flat setup +880.6 ps, hold +7.4 ps; scan pins' top side 270.3 ps of 1,000 at least | flat setup +897.7 ps | sign-off, `flat-timing` |
| I/O | header input 450 ps, output 500 ps, timestamp input 550 ps | met at every corner | met at every corner | sign-off |
| header rate | one header every two cycles, at least 595.24 Mpps | 2.0 cycles, 600.24 Mpps | 2.0 cycles, 600.24 Mpps | bench `workload` |
| lookup latency | at most 8 cycles, the same at every bank | 8 cycles at every bank | 8 cycles at every bank | `check-latency` |
| port budgets | both sides of every port within its share | least margin 8.4 ps | least margin 11.2 ps | `flat-timing` |
| clock trees | skew 30 ps, the bank's 25 ps, on fresh wires | bank 20.8, hdr_pipe 22.8, top 17.6 ps at SS (sign-off: 26.2, 22.0, 14.5 ps) | bank 22.3, hdr_pipe 23.9, top 29.8 ps (sign-off: 23.7, 22.7, 27.3 ps) | `check-clocks`, sign-off |
| banks' lead over the top | 15 to 24 ps, as the top's flow measures it | flat 18.5 to 21.3 ps, top's layout 15.1 to 18.1 ps | flat 16.5 to 21.2 ps, top's layout 15.3 to 20.0 ps | `check-clocks`, `check-port-buffers` |
| top's hold cells | at most about 100 | 11 | 68 | run 43 |
| top's port buffers | placed and fixed by the floorplan | 1,182 unmoved, 3,074 um of wire | 1,182 unmoved, 3,106 um | `check-port-buffers` |
| outline, utilization, channels, layers | release 1.2's outline and pins; 52% start; channels at most 12 um; M7 one track in three | unchanged | met | `check-targets`, `check-floorplan-LEVEL` |
| static IR | 1% a partition, 2% at the top, 3% in all | bank 0.16%, hdr_pipe 0.65%, top 1.53% | bank 0.15%, hdr_pipe 0.92%, top 1.52% | sign-off `ir`, `check-targets` |
| equivalence | every compare point proved | every point of every level | every point of every level | sign-off `rtl`, `equiv` |
| global route | no overflow after placement or the tree | **1 track on one M6 edge after the tree in the bank and at the top (miss)** | none | `check-floorplan-LEVEL` |
| sign-off | SIGNOFF PASS at every level | PASS at all three levels (run 43) | PASS at all three levels | `signoff` |
| CI | about 20 minutes | 14 passed in 980 s (17dc887) | 14 passed in 962 s | `.ci/run` |

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs sign-off's lock, design, bench, coverage and mutant
checks of every level, takes `hdr_pipe` through global placement, proves that netlist equal to the RTL and runs the
early sign-off checks, in 14 steps.

`make signoff` builds every level from synthesis to GDS and the hand-off views (`make handoff`, into
`build/handoff/`), then signs off `rule_bank_1g2`, `hdr_pipe_1g2` and `upf_slice_1g2`. It runs the project's own
checks after that (`flat-timing`, `check-clocks`, `check-scan-paths`, `check-targets`, `check-netlist`, `ir-default-activity`, `check-port-buffers`, `check-refill`, the
floorplan checks), and each must also fail on its bad inputs in `tests/cases/`.

Single stages are `synth-LEVEL`, `floorplan-LEVEL`, `place-LEVEL`, `clock-LEVEL`, `route-LEVEL`, `gds-LEVEL`,
`abstract-LEVEL` and `eq-LEVEL`. Analysis targets are listed in doc/release.rst, Building and checking. `build/`
may be a link to a folder with room for about 6 GB.

## Tools

The `signoff` command is the project's sign-off, and only SIGNOFF PASS is signed off. Synthesis, the router and layout
tool, the simulator and the equivalence checker are described in [tools/README.rst](tools/README.rst), with their
versions and the step each runs. Pictures use OpenROAD and KLayout, and the GDS merge KLayout, on the ASAP7 platform
of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`).

## Open items

| item | release 2.5 |
|---|---|
| hdr_pipe's power over release 2.1's: 45.849 mW against 45.490 mW | open (run 43) |
| one track over on one M6 edge after the tree, bank and top (all with free tracks once routed) | open |
| release run of `make signoff` from a clean checkout | not made |
| top's hold at FF +3.9 ps at sign-off, on the timestamp inputs, under the 5 ps margin | open |
| bank's skew 26.2 ps by sign-off's own figure, 20.8 ps in `check-clocks` against 25 ps | open |
| SRAM views typical only, derated 10%, so macro timing and power are estimates | open |
| power at SS and FF and per bank instance not rerun for release 2.5 | open |
| dynamic IR drop not measured; beat registers' clock gates open on ready alone | open |
| each mode timed as the plan runs it; trees checked by `make check-clocks` | closed (runs 42, 43) |

The plan, interface, design review, verification, integration notes, release notes and ECO plan are in [doc/](doc/),
and the runs are recorded in [runs/](runs/).
