// The ECP5 library of yosys without cells_sim.v itself, whose DP16KD has no behaviour and
// gives way to dp16kd.sv. Found through the include path of the yosys data directory.
`include "common_sim.vh"
`include "ccu2c_sim.vh"
