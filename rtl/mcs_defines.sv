// lane count of the block when the build gives none
`ifndef MCS_LANES
`define MCS_LANES 3
`endif
