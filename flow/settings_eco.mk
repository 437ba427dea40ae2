# release 1.4.1's ECO
# the registers that take the reset, the net of the released baseband reset below the
# synchronizer's bypass, the spares that may serve, and the layers of the held-mask routing
ECO_REGISTERS = u_carrier*.ack_q*
ECO_REGISTER_COUNT = 2
ECO_RESET_SOURCE = u_clock_reset.u_sync_bb.u_bypass.u_cell
ECO_SPARE_GATE = spare_*_and2_*
ECO_NET_PREFIX = coef_fix_ack_data
ECO_TOP_LAYER = M4
ECO_SIGNAL_LAYERS = M2-M4
