// Bench state that the macro models read.
package vce_bench_pkg;

  bit reset_done = 1'b0;  // both resets applied once since power-up

endpackage
