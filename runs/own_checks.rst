.. ===========================================================================
.. own_checks.rst : scan shift and reset X checks, base revision
.. ===========================================================================

==============================================
Scan shift and reset X checks, base revision
==============================================

1 Testbenches
=============

Two testbenches in ``tb/scan/`` trace and shift the scan chains and look
for unknown values after reset, which the sign-off run does not check. The
scan shift testbench runs the final netlist of the routed base revision
(layout ``layout_route_3``, RTL at commit ``a443050``). The reset X
testbench runs the RTL and the same netlist. Both run in the four-state
simulator, and their targets are in the checks make include of ``tools/``
(``make TARGET``). Each run takes under ten seconds on four threads.

The netlist runs without timing, with the kit's functional cell models and
the SRAM models of ``tb/models/``. Each flop model is given a 1 ns
clock-to-output delay to avoid a flop sampling the new value of its
neighbour across the zero-delay clock tree. A run with no flop delay gave
the same chain lengths.

2 Scan shift
============

2.1 Method
----------

``tb/scan/scan_chains.py`` traces each chain in the routed DEF. It starts
at ``scan_out[k]`` and goes back through the output gate of the port to a
scan flop. From there it follows each SCD pin, through buffers and
inverters, to the flop before it, until ``scan_in[k]`` is reached. The
combinational cone behind each port must reach ``scan_mode`` and exactly
one scan flop, because timing repair may remap the AND gate into other
cells.

The trace fails on a chain that starts at another port, passes through a
logic cell, repeats a flop or holds flops of the wrong clock. It also fails
on a scan flop that is on no chain. It writes the lengths and polarities as
an include file of the testbench.

The testbench holds ``scan_mode`` and ``scan_en`` high, asserts ``rst_n``
and ``reg_rst_n`` for four cycles and releases them, and clocks at a 50 ns
shift period. The steps are as follows:

1. Zeros are shifted into all chains with both clocks running.
2. With ``clk`` alone, chains 0 to 14 each take a 400-bit sequence from a
   16-bit LFSR seeded per chain, followed by zeros.
3. With ``reg_clk`` alone, chain 15 takes its own sequence.

``scan_out`` is sampled before each rising edge. The measured length is the
first shift at which the whole sequence appears, and it must equal the
traced length. A chain whose clock is stopped must hold its output. A chain
with a flop of the other clock stalls the sequence at that flop, and the
sequence does not appear.

2.2 Results
-----------

All 15,665 scan flops lie on the 16 chains, no chain inverts, and the
measured length of each chain equals the traced one. The lengths are given
in the following table, where Buffers counts the buffers and inverters on
the shift path of the chain.

======== ========= ======== ======== ========= =======
Chain    Clock     Traced   Measured Buffers   Verdict
======== ========= ======== ======== ========= =======
0        clk       1,040    1,040    178       pass
1        clk       1,040    1,040    180       pass
2        clk       1,041    1,041    182       pass
3        clk       1,040    1,040    180       pass
4        clk       1,040    1,040    99        pass
5        clk       1,041    1,041    335       pass
6        clk       1,040    1,040    221       pass
7        clk       1,040    1,040    72        pass
8        clk       1,041    1,041    110       pass
9        clk       1,041    1,041    114       pass
10       clk       1,041    1,041    219       pass
11       clk       1,041    1,041    103       pass
12       clk       1,040    1,040    263       pass
13       clk       1,040    1,040    141       pass
14       clk       1,041    1,041    42        pass
15       reg_clk   58       58       3         pass
======== ========= ======== ======== ========= =======

3 Reset X check
===============

3.1 Method
----------

Both resets start unknown and fall at 1 ns. They stay low for four
``reg_clk`` cycles, and each is released at a falling edge of its clock.
Clocks run at 12.5 ns (``clk``) and 50 ns (``reg_clk``), with ``scan_en``
and ``scan_mode`` low. The other inputs are X until shortly before
release, and are then driven as follows:

* ``cmd_valid`` is random and is held until accepted. ``cmd_data`` is
  random while it is high and X otherwise.
* ``fabric_req_ready``, ``pred_ready`` and ``motion_ready`` are random in
  each cycle.
* Requests on the register port are random four-phase accesses to the
  first 16 addresses. The address, data and direction are X between them.
* ``fabric_rsp_valid`` is low, because no request is accepted in the run.
* ``fabric_rsp_data`` and ``scan_in`` stay X.

From the third rising edge after release, for 400 ``clk`` cycles, the
outputs ``cmd_ready``, ``fabric_req_valid``, ``fabric_rsp_ready``,
``pred_valid``, ``motion_valid`` and ``scan_out`` are checked before each
``clk`` edge, and ``reg_ack`` before each ``reg_clk`` edge. Each must be 0
or 1.

3.2 Results
-----------

The verdicts are given in the following table.

=============== ======== ===================================================
Design          Seeds    Verdict
=============== ======== ===================================================
RTL             1, 2, 3  pass, no unknown value in 400 ``clk`` and 98
                         ``reg_clk`` edges, with 12 register accesses and a
                         few commands accepted at seed 1
Final netlist   1        pass, no unknown value in 400 ``clk`` and 98
                         ``reg_clk`` edges
=============== ======== ===================================================

The final netlist of the earlier layout ``layout_route_2`` failed this
check. Its ``scan_out`` bits 0 to 7, 9 and 11 to 14 were unknown at all
edges, because the scan stitch wired each port straight to the last flop
of its chain, which holds no reset. The interface specification (section
11, Scan) requires ``scan_out`` to be low in the functional mode. The
stitch now drives each port through an AND gate with ``scan_mode`` (run
record ``layout_route_3``).

4 Bad inputs
============

Each check was run once on a faulty input and failed as required. Both
targets pass only when each of their checks fails with the expected
message. The faults and outcomes are given in the following table.

===================== ========================================= ==========================================
Target                Fault                                     Outcome
===================== ========================================= ==========================================
``scan-shift-bad``    copy of the netlist with the SCD pin of   chain 7 fails (the sequence never
                      ``u_command_decoder.cu[0]`` tied low      appears), the other 15 pass, BENCH FAIL
``scan-shift-bad``    copy of the DEF with the SCD pin of       the trace stops in chain 12, 118 flops
                      ``u_fetch_unit.u_lookup_loop``            from ``scan_out[12]``, and fails
                      ``.pointer[27]`` left open
``scan-shift-bad``    copy of the DEF with the ``scan_mode``    the cone of ``scan_out[7]`` reaches a
                      input of the first scan output gate left  single flop, and the trace fails
                      open
``reset-xcheck-bad``  copy of the RTL whose two entry valid     ``motion_valid`` is X at all 400 edges,
                      flags of ``motion_output`` lose their     BENCH FAIL
                      reset
``reset-xcheck-``     copy of the final netlist whose scan      13 ``scan_out`` bits are X at all 400
``netlist-bad``       output gates have their ``scan_mode``     edges, BENCH FAIL
                      input tied high
===================== ========================================= ==========================================
