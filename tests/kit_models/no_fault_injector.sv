// ===========================================================================
// no_fault_injector.sv  Fault injector that plants no fault
// ===========================================================================

`timescale 1ns/1ps

// Stands in for bist_faults.sv to show that the stuck-bit runs fail when
// no memory is faulty.
module no_fault_injector;

  initial bench_report::injector_present = 1'b1;

endmodule

bind zuera_tb no_fault_injector u_no_fault_injector ();
