# compact outline
# The derivative for the eight-chain front end. Its starting utilization is 65%, against the main outline's 54%:
# 384 rows of 0.27 um and twice as wide, a core of 207.36 x 103.68 um and a die of 211.68 x 108.00 um (22,861 um2).
# The figures below replace the main outline's, and the plan's section on the compact derivative derives them.
set rows 384

# south band, west to east: solve, u_basis0, accumulate channel, u_basis1, u_cap_tx, capture channel, u_cap_obs
# The macros take 101.02 um of the 207.36 um, and the solve band keeps what the two channels leave.
set accumulate_channel 46.0
set capture_channel 18.42

# The gain tables stand at the top of the core, over u_basis0. The basis buffers go as high as two keep-outs and
# 0.72 um of rows below the tables allow, so that the bus strip under them keeps 18.4 um of rows.
set basis_y 19.44

# transmit pins over the capture RAMs' keep-out, which ends 85.08 um up the core
set transmit_band {0.83 0.97}

# The cells fill about 62% of the rows left free by the macros, their keep-outs and the table channels.
set place_density 0.72
