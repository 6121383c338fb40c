// Build-wide sizing
`ifndef RECOMBINER_MAC_UNITS
`define RECOMBINER_MAC_UNITS 16
`endif
