Read-data mutant of route_943_f_signoff
=======================================

The register port returns read data through two registers. In ``clk_core``
the register file loads ``acknowledge_rdata`` from the read multiplexer
through a clock gate enabled by ``read_access``. In ``clk_reg`` the port
loads ``reg_rdata`` from it in the cycle in which ``reg_ack`` rises after a
read. The mutant check of ``route_943_f_signoff`` left one mutant of this
path alive, and a rerun on the unchanged sources (``mutant_dev``) gave the
same result::

   PASS  mutants      2 of 2 items passed, 169 s
           note: survivor 29 (all): rtl/csm_regs.sv:75: u_regif.request_write stuck at 0
           in '!request_write', in the logic of u_regs.read_access

With the mutant every write access also loads ``acknowledge_rdata``, with the
value that the written address held before the write. We looked for an RTL
bench run that shows it and found none. The argument below shows that with
the specification's clocks no input sequence can show it at a port in
functional mode. The stitched netlist shows it in a scan capture, and the
test of that is described under "Scan capture test".

Why no port shows it
--------------------

The mutant changes nothing but the enable of the ``acknowledge_rdata`` clock
gate, so it can only show through ``reg_rdata``. These rules of
``csm_reg_if`` and ``csm_regs`` are used:

- ``reg_rdata`` loads only at a ``clk_reg`` edge with ``request_level``
  high, the synchronized acknowledge high, ``reg_ack`` low and a read in the
  held request.
- The held request changes only at a load edge, which needs
  ``request_level`` low and the synchronized acknowledge low. The next edge
  raises ``request_level``. Nothing else raises it, and a register-port
  reset only lowers it.
- ``acknowledge_level`` rises only in a ``clk_core`` cycle that makes an
  access, which needs the synchronized request high. It falls in the first
  cycle that sees the synchronized request low. Resets of either domain only
  lower it or block the access.

Take any load of a read at ``clk_reg`` edge L and a capture of read data at
edge K, with no other load between. The capture needs ``request_level`` high,
so K is at least L + 2, and the synchronized acknowledge high, so
``acknowledge_level`` was high at edge K - 2. The load needs
``request_level`` low, so it is low from edge L - 1 to edge L + 1. The core
sees that low level within three ``clk_core`` periods (two synchronizer
flops and the acknowledge flop), 2.8 ns at 943 ps. So
``acknowledge_level`` is low at edge L, 20 ns after edge L - 1, and stays
low until an access after ``request_level`` rises at edge L + 1. It follows
that ``acknowledge_level`` was raised by an access between L and K - 2.
Every access in that interval sees the held read, so it is a read access,
and it loads ``acknowledge_rdata`` in the same way with and without the
mutant. A value loaded by a write is always overwritten before the port
can take it.

The argument holds whatever the resets and ``test_mode`` do, and it needs
only that three ``clk_core`` periods are shorter than one ``clk_reg``
period. That margin is about seven times at 943 ps and larger at 909 ps. It
does not hold with a core clock slower than about 6.7 ns. Such clocks are
outside the specification, and there the design itself goes wrong: at
30 ns a register-port reset during a write to ``SLOT_LOW`` left the core
performing the write again after the port had loaded a read of
``PEAK_ROB_0``, and the read was acknowledged with the previous read's data
before the core made it. The mutant returns the old ``SLOT_LOW`` instead.

In shift mode every clock gate is open, so ``read_access`` has no effect. In
the RTL the chains are not yet stitched (``scan_out`` is tied low), so no
RTL run can observe ``acknowledge_rdata``. In the stitched netlist the
mutant is a fault that a capture pattern would find: a write held in the
port, the synchronized request high and ``acknowledge_level`` low, one
capture pulse of ``clk_core``, and a shift-out of ``acknowledge_rdata``. The
project has no capture patterns. The scan shift simulation checks shifting
only.

What was run
------------

The sign-off runs below used ``-D build=build/csm -j 2`` on the unchanged
bench and cases, in the folders ``mutant_dev`` (bench, mutants) and
``mutant_dev_coverage``.

==========================================  ==============================
Run                                         Result
==========================================  ==============================
``--only bench``                            14 of 14 items passed, 36 s
``--only bench,mutants``                    bench 40 s, mutants 169 s,
                                            29 of 30 caught (96.7%),
                                            20 of 20 in control (100%)
``--only coverage``                         lines 99.8%, branches 98.9%,
                                            40 s
==========================================  ==============================

To test the argument we compared the RTL with a copy in which
``read_access`` equals ``access``, in a scratch harness outside the
repository. It made random register requests (all registers, unused
addresses, random data) and reset pulses of 0.05 ns to 120 ns on
``rst_reg_n``, ``rst_core_n`` or both at random phases, also during a
handshake, with ``test_mode`` at 0 and 1. In part of the runs it changed
``reg_req``, ``reg_we``, ``reg_addr`` and ``reg_wdata`` at random times
against the protocol. ``reg_ack`` and ``reg_rdata`` were logged at every
``clk_reg`` edge and on every change of ``reg_rdata``.

==================  ========  ================  ===============
``clk_core``        Runs      Requests per run  Port difference
==================  ========  ================  ===============
943 ps              120       2,000             none
909 ps              60        2,000             none
4, 6, 7, 8, 10 ns   18 each   500               none
15 ns               18        500               1 run
30 ns               12        300               1 run
==================  ========  ================  ===============

Six of the 943 ps runs were repeated with ``acknowledge_rdata`` logged at
every ``clk_reg`` edge. It differed between the two copies in about 19% of
the samples (4,783 to 5,539 of about 25,000 per run), while the ports never
did. The differences at 15 ns and 30 ns show that the harness sees the
mutant once the clock condition is broken.

Scan capture test
-----------------

In the stitched netlist the mutant is a capture fault, and
``make check-scan-capture`` (``scripts/check_scan_capture.sh``) tests it
there on the final database. The netlist is written from the database and
its chains are traced against the flow's listing. The flops of ``u_regs``
and ``u_regif`` are found by name, and their chain positions come from the
trace, so a new chain order needs no change.

The shift-in leaves a write to ``SLOT_LOW`` (0x0020, data 0x0FF0F00F) held
in the port with ``request_level`` high. ``acknowledge_level``, ``reset_q``
and ``handshake_reset_q`` are low. ``acknowledge_rdata`` holds 0xC35AA53C
and ``slot_staged_low`` holds its complement. The request synchronizer is
not on a chain, so ``request_level`` is also held high in the last two
shift cycles, which fill it. ``test_mode`` is 1 and both reset pins are
high, so no reset is asserted. One ``clk_core`` edge follows with
``scan_en`` low and ``clk_reg`` stopped, and then a shift-out.

The test passes when ``acknowledge_level`` has risen, ``slot_staged_low``
holds the written word and ``acknowledge_rdata`` still holds 0xC35AA53C.
The first two show that the write access took place. In the bad case the
testbench forces the enable of the read-data clock gate
(``u_regs/u_read_gate/u_icg``) to ``access``, formed from the netlist's own
flops, which is the mutant's enable. Verilator applies a forced value only
when the force statement runs, so the testbench repeats the force on every
change of ``access``.

Both cases ran on the final database of ``route_943_j`` with 2 threads.

========  ================================  ===========  ========
Case      ``acknowledge_rdata`` afterwards  Result       Run time
========  ================================  ===========  ========
Good      0xC35AA53C                        PASS         76 s
Bad       0x3CA55AC3 (32 bits differ)       FAIL         78 s
========  ================================  ===========  ========

The bad case loads the old value of ``SLOT_LOW``, as the mutant does, and
fails with ``wrong after the capture: acknowledge_rdata``.

The test does not remove the survivor. It runs on the netlist, while the
sign-off command's mutant check runs on the RTL, so that check still lists
survivor 29. The test is one pattern for one address, in a zero-delay
simulation with the SRAM outputs held low. It checks no timing in the
capture cycle and no capture on ``clk_reg``.

Not done
--------

- No RTL bench run was added, because none can catch the mutant with the
  specification's clocks.
- The capture test covers one pattern on the netlist, and the mutant check
  runs on the RTL only.
- The scratch comparison is not part of the repository.
