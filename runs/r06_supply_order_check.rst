===========================
r06 Supply order assertions
===========================

The power sequencer carries three assertions for the second review's cases
on presetn and a stale regulator answer: ``pwr_sw_req`` rises only once the
synchronized ``pwr_sw_ack`` is low, and neither the request nor the
partition reset falls before the clamps are seen engaged. They stand as
immediate assertions in the sequencer's branches that make those changes.
A first form, as concurrent assertions on the signals' edges, fired at
12 ns in the sign-off gate simulation from an all-ones start, before any
reset had acted; the branch form runs only once the sequencer has left
reset. All eight runs of the testbench pass with them, and the resets and
power runs also pass from an all-ones start.

To see the checks fail once, a scratch copy of the RTL had the sequencer's
wait for ``pwr_sw_ack`` low removed from its power-down path, and the
resets and power runs were built in Verilator with assertions on:

=======  =======================================================  ========
Run      First failure                                            Result
=======  =======================================================  ========
resets   power_sequencer.sv:179 at 246,339,200 ps (request rise)  fails
power    power_sequencer.sv:179 at 151,727,200 ps (request rise)  fails
=======  =======================================================  ========

The scratch copy is not kept; the change was to the condition of the
sequencer's last power-down state.
