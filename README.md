# Gwyniad-UPF

Gwyniad-UPF is the 5G user-plane rule-match and GTP-U edit engine of a DPU, one slice for each 400 Gb/s port. It
takes a 128-byte header every two cycles (500 Mpps at 1.0 GHz), parses outer IPv4, UDP and GTP-U with the PDU
session container and the inner five-tuple, looks the flow up in two candidate buckets of 4 slots in different
banks, counts the winning rule and runs its two-rate meter, and removes or builds the tunnel headers with their
lengths and checksums. Misses are punted to the Arm cores. It is built in ASAP7 in three levels: the top
`upf_slice`, the header pipeline partition `hdr_pipe`, and the rule bank partition `rule_bank`, placed four times
from one abstract, with 32 SRAM macros in all.

<img src="runs/upf_slice_routed.png" width="400" alt="routed upf_slice: four banks around the spine, hdr_pipe on the south edge">

The specification is in [doc/](doc/): the plan with its floorplan and clocking ([doc/plan.rst](doc/plan.rst)), the
ports and registers ([doc/interface.rst](doc/interface.rst)), the design review
([doc/design_review.rst](doc/design_review.rst)), verification ([doc/verification.rst](doc/verification.rst)) and
integration notes ([doc/integration.rst](doc/integration.rst)). Runs are recorded in [runs/](runs/).

## Targets and results

Figures come from the commit and run named beside them. Sign-off figures come from the sign-off command's
`report.json` at each level; the report excerpts are in [runs/signoff/](runs/signoff/) and the recorded figures in
[runs/signoff.csv](runs/signoff.csv). Layout runs are tabled in [runs/runs.rst](runs/runs.rst).

| target | specification | result | commit, run |
|---|---|---|---|
| clock, `func` | 1.0 GHz at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | setup slack at SS (sign-off): rule_bank +46.0 ps, hdr_pipe +69.2 ps, top +52.3 ps; flat across all levels +41.5 ps | 3a1061a and aa51c80, runs/06 |
| hold | 8 ps uncertainty, also at FF | hold slack at FF (sign-off): rule_bank +4.3 ps, hdr_pipe +8.1 ps, top +9.4 ps; flat +6.1 ps | 3a1061a and aa51c80, runs/06 |
| mode `shift` | 100 MHz | setup at SS: rule_bank +9046 ps, hdr_pipe +9069 ps, top +812 ps (the reset input's 1000 ps bound); hold as in `func` | 3a1061a and aa51c80, runs/06 |
| throughput | one header every two cycles | 2.0 cycles a header over 6,000 headers | 3a1061a, bench run `workload` |
| lookup latency | at most 8 cycles, identical at every bank | 8 cycles at banks 0 to 3, from the bench's port timing and from the routed netlist (66 lookups, every bank as candidate A and B) | 3a1061a, bench `workload`, `make check-latency` |
| clock tree | one clock, skew bounded to 30 ps in each level's tree | across every register of the slice, with 5% OCV: 95.1 ps of spread at SS (346.0 to 441.1 ps), 57.9 ps at FF | 8fff370 and after, `make flat-timing` |
| outline | aspect 1:1 to 1.25:1 | 381.1 x 357.2 um, aspect 1.067 | 3a1061a, `make check-targets` |
| utilization at the start | 52% in the banks and `hdr_pipe` | hdr_pipe 48% (pin escape sets its outline); rule_bank 22.9%, set by its macro row, channels, band and clock strip | 91dcccd, runs/05, doc/plan.rst |
| plain channels | at most 12 um | 11.95 to 11.97 um in the bank | 91dcccd, floorplan check |
| layers | partitions M1 to M6; top M1 to M7, every third M7 track empty | no signal above M6 in a partition or M7 at the top; 1,985 of 1,985 reserved M7 tracks blocked and unused | 3a1061a, `make check-targets` |
| Vt mix | SLVT at most 25% | 0% at every level | 3a1061a, `make check-targets` |
| static IR drop | 3% per rail: 1% in each partition, 2% at the top, 2.5 mW a macro | rule_bank 0.29%, hdr_pipe 0.57%, top 1.27% (sign-off); 1.85% at worst through hdr_pipe and the top | aa51c80, runs/06 |
| cells | about 111,000 placed | synthesized: 10,417 a bank, 24,240 hdr_pipe, 3,200 top (69,108); placed: 13,234 a bank, 34,139 hdr_pipe, 5,158 top, 92,233 in all | 3fdb636, runs/04; runs/06 |
| sign-off | SIGNOFF PASS at every level | rule_bank PASS, hdr_pipe PASS; top fails one check, `port_buffers` on its 1,158 stream ports, listed in signoff/pending | 3a1061a and aa51c80, runs/signoff/ |

## What is closed and what is open

The design is not signed off: the top fails one sign-off check.

Closed: the specification and its review, the reference model, the RTL at full size with four slots a bucket (frozen
as of commit 3fdb636), the self-checking testbench (12 runs, every finding of the design review covered), coverage
and mutants above their bars at every level, constraints for both modes, synthesis, scan, placement, clock tree,
routing, GDS, abstracts and hand-off views at every level, equivalence of every level's routed netlist to its RTL,
flat timing across the hierarchy, the scan shift through every chain, the per-bank lookup latency and the reset check
on the routed netlists, the IR-drop split, and SIGNOFF PASS of `rule_bank` and `hdr_pipe`.

Open, in [signoff/pending](signoff/pending): the top's `port_buffers` check (its stream ports meet `hdr_pipe`'s pins
with no buffer of the top's own, for want of a row between them); the partitions' starting utilization below 52%;
single-track global-route overflow on two edges of `hdr_pipe` and one of the top after the clock tree, with detailed
routing clean.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the sign-off command's lock, design, bench, coverage and
mutant checks at every level, takes `hdr_pipe` through global placement and the scan stitch with its constraint,
macro and supply checks, proves that netlist equal to the RTL, runs the floorplan check and the checks' own bad-input
cases, and runs an early sign-off of every level. It ends with the count of steps passed and failed.

`make handoff` builds every level from a clean checkout to GDS and writes the hand-off views (GDS, LEF, Liberty by
corner, netlist, SPEF, SDC by mode) into `build/handoff/`, and `make flat-netlist` adds the slice's flat netlist.
`make signoff` rebuilds, runs the sign-off command on the partitions and then the top, and the floorplan check of each
level. The project's own checks are `make flat-timing` (flat timing across the three levels), `make check-targets`
(SLVT share, outline, pin edges, layers, the M7 reservation and the IR split), and `make check-netlist` (scan shift
through every chain, unknown control outputs after reset, and the lookup latency of each bank instance, all on the
routed netlists). `build/` may be a link to a folder with room for about 5 GB.

## Tools

The project needs the `signoff` command, which is its sign-off: only SIGNOFF PASS is signed off. Synthesis, layout,
simulation and the equivalence check run on the tools described in [tools/README.rst](tools/README.rst), with their
versions and which step each runs. Pictures use OpenROAD and the GDS merge KLayout, on the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`).
