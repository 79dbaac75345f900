# Registers that synthesis names after another net in the patched RTL
# The envelope means now drive ports, so the netlist names them after the top-level nets. Each
# line gives the new name's prefix and release 1.1's.
noise_a[ u_lane_a.u_envelope.mean[
noise_b[ u_lane_b.u_envelope.mean[
