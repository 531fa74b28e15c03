# RVT, the threshold that synthesis maps to, so that a patch mapped from
# changed RTL lands on the spares cell for cell. An AOI22 and an inverter
# make the mux that the kit lacks. The flop is a scan flop and goes on a
# chain, so a register that a fix adds is covered by the shift test.
set spare_mix {
  NAND2x1_ASAP7_75t_R 3
  NOR2x1_ASAP7_75t_R 3
  INVx1_ASAP7_75t_R 2
  BUFx2_ASAP7_75t_R 2
  AOI21x1_ASAP7_75t_R 1
  OAI21x1_ASAP7_75t_R 1
  AOI22x1_ASAP7_75t_R 1
  OAI22x1_ASAP7_75t_R 1
  SDFHx1_ASAP7_75t_R 1
}

# crossbar and arbiters in the spine: one cluster at each bank's arbiter,
# one at the return registers and one at the request sources, which steer
# a configuration access
spare_cluster arbiter0 {*}[unit_center {g_arbiter*0*.u_arbiter.*}]
spare_cluster arbiter1 {*}[unit_center {g_arbiter*1*.u_arbiter.*}]
spare_cluster arbiter2 {*}[unit_center {g_arbiter*2*.u_arbiter.*}]
spare_cluster arbiter3 {*}[unit_center {g_arbiter*3*.u_arbiter.*}]
spare_cluster return {*}[unit_center {u_return.*}]
spare_cluster config {*}[unit_center {*u_arbiter.req_src*}]

# none at the timestamp registers in the channel. Their input hold is the
# slice's tightest, and a cluster among them took flat hold from 12.2 to 6.7 ps.

# corners, port strip and the channel at the foot of the spine, so that no
# row is far from a spare
spare_beside west u_hdr_pipe west
spare_beside east u_hdr_pipe east
spare_beside strip u_hdr_pipe south
spare_beside channel u_hdr_pipe north
