ECO 2: the sensor's alarm in TS_CODE
=====================================

ECO 2 (release 2.2) makes ``TS_CODE`` bit 19 read the sensor's own ``alarm``, registered on ``clk_ts``, so that
software no longer has to clear the threshold alarm's ``enable`` to see it (interface document, *Sensor alarm in
TS_CODE*). Release 2.0's RTL and testbench stay as they are. The RTL change is ``eco/eco2/rtl.patch`` and the
testbench change ``eco/eco2/tb.patch``, which ``make eco2-sources`` applies to a copy in ``build/eco2/src``. This
record covers the function side. The layout stage on release 2.1's database is not part of it.

The change
----------

The patch touches the sensor controller alone. It adds one ``clk_ts`` register, ``sensor_alarm_registered``, that
takes the sensor's ``alarm`` at every edge and is cleared by the sensor domain's reset. The held read value
``read_value`` gets a bit 19, which takes that register in a ``TS_CODE`` read and 0 in reads of ``TS_INTERVAL`` and
``TS_THRESHOLD``, and the sensor read data carries it as bit 19. The register port needs no edit, since at the end of
a sensor access it already loads all 32 bits of the sensor's read data into ``cfg_rdata``. Only the logic of its bit
19 changes.

.. list-table:: Registers of the change (``eco/eco2/changed_registers.txt``)
   :header-rows: 1

   * - Register, as synthesis names it
     - Clock
     - Change
   * - ``u_ts_ctrl.sensor_alarm_registered$_DFF_P_``
     - ``clk_ts``
     - new: the sensor's ``alarm``, 0 in sensor reset
   * - ``u_ts_ctrl.read_value[19]$_DFFE_PP_``
     - ``clk_ts``
     - new: bit 19 of the held read value
   * - ``u_cfg_port.cfg_rdata[19]$_DFFE_PP_``
     - ``clk_cfg``
     - next state changed: loads ``read_value[19]`` at the end of a sensor access, where release 2.0 loaded 0

Every other register keeps its next state, ``read_value[18:0]``, ``ts_alarm`` and the register port's sequence
included. We synthesized the patched RTL and release 2.0's with the block's own script into a scratch folder. The
patched netlist has 72,957 cells against 73,188 (resynthesis moves gates all over the netlist, as it did for ECO 1),
and its register list is release 2.0's plus the two new registers, under the names in the table. Their cones are
small. The new register's input is one AND gate of the alarm and the domain's reset, and ``read_value[19]`` takes one
AND-OR gate, with inverters for the flops' inverted outputs, on the code-address decode, access and reset signals
that the other read bits already use. Both flops
have a synchronous reset, so spare scan flops with no reset pin can hold them.

The new crossing
~~~~~~~~~~~~~~~~

In release 2.0 bit 19 of the sensor read data is a constant 0, which synthesis removed, so ``cfg_rdata[19]`` had no
input from the sensor domain. ECO 2 adds a ``clk_ts`` to ``clk_cfg`` path, from ``u_ts_ctrl.read_value[19]`` to
``u_cfg_port.cfg_rdata[19]``, and changes the logic of that ``clk_cfg`` register. The path uses the held read scheme
of bits 0 to 18: ``read_value`` loads only at the edge that performs the access and then holds while the acknowledge
crosses, and the register port samples it only after the synchronised acknowledge, so the path needs no synchroniser
of its own. Sign-off's crossing entry for the held read value finds its registers by instance or net name. The ECO
configurations must therefore name the new flop under the name that the ECO gives it (``u_ts_ctrl.read_value[19]``),
since a spare flop left under its spare name would be an unlisted crossing and fail in both grades.

Function
--------

``make eco2-bench`` runs every run of ``eco/eco2/design.json`` on the patched sources in the simulator (4 threads).
It was run twice on the patched RTL: first with ``eco/eco2/tb.patch`` still empty, so with release 2.0's bench, and
then with the testbench patch as it stood uncommitted in the working tree (``make eco2-sources`` applied both
patches cleanly).

.. list-table:: ``make eco2-bench`` on the patched RTL (time to build and run each)
   :header-rows: 1

   * - Run
     - Release 2.0's bench
     - With the testbench patch
   * - ``workload``
     - pass, 1.1 s
     - pass, 1.5 s
   * - ``latency``
     - pass, 0.5 s
     - pass, 0.7 s
   * - ``ordering``
     - pass, 1.2 s
     - pass, 1.5 s
   * - ``duplicates``
     - pass, 1.2 s
     - pass, 1.8 s
   * - ``fullsets``
     - pass, 1.4 s
     - pass, 1.7 s
   * - ``errors``
     - pass, 0.7 s
     - pass, 0.9 s
   * - ``registers``
     - pass, 1.5 s
     - pass, 1.5 s
   * - ``sensor``
     - pass, 2.3 s
     - pass, 3.8 s
   * - ``reset_core``
     - pass, 1.6 s
     - pass, 2.2 s
   * - ``reset_cfg``
     - pass, 3.4 s
     - pass, 4.9 s
   * - ``reset_ts``
     - pass, 10.2 s
     - pass, 15.0 s
   * - ``enable``
     - pass, 0.9 s
     - pass, 0.9 s
   * - Whole target
     - 27.8 s
     - 38.3 s (with a load of about 4 from other jobs on the machine)

Release 2.0's bench masks bit 19 out of every ``TS_CODE`` check, so its runs only show that nothing else has
changed. ``make eco2-reset-x`` (the four-state reset check on the patched RTL, with release 2.0's bench package)
ends with ``RESET X PASS`` in 1.8 s, and 2.5 s on the second run.

``make eco2-fault`` applies ``eco/eco2/fault_bit19_bit17.patch`` (bit 19 loaded from ``ts_alarm``, bit 17's source)
to a further copy and fails unless at least one run reports a failed check. With release 2.0's bench it failed as it
should, with 0 of 12 runs failing (24.1 s). An earlier form of the target gave the simulator wrong paths, and it
failed then as well, because a run that does not compile catches nothing. With the testbench patch it passes in
31.9 s: ``sensor``, ``reset_cfg`` and ``reset_ts`` fail, each first with a read taken while the threshold alarm is up
and the sensor's alarm is not::

    test=sensor: BENCH FAIL at 32386.370 ns, cycle 45679: register 0x0101 read 0x000f0400 at clk_ts edge 810; the sensor alarm (bit 19) does not match the sensor state there
    runs failing on the fault: 3 of 12

Not run here: sign-off's bench, coverage and mutant checks (which run the bench in another simulator and want all
runs under 40 s together), equivalence, and the layout stage with its crossing, scan and timing checks.

The testbench patch
-------------------

The patch keeps release 2.0's twelve runs and their names. The bench's reference of the sensor registers now gives
bit 19 at every ``clk_ts`` edge: 0 while the sensor domain is in reset, and otherwise the sensor's ``alarm`` as the
sensor drove it in the cycle before. Every ``TS_CODE`` read in every run is checked against it. Bit 19 must equal the
value before the edge that performs the read, as the interface document states for every field, while the other
fields keep the bench's looser check against either side of that edge. Before relying on that, we checked the bench's
estimate of the performing edge on release 2.0: bits 17 and 18 of all 748 reads in its ``sensor`` and ``reset_ts``
runs equalled the state before the estimated edge. A read that shows bit 19 at 1 must also show bit 17 at 1, and the
bits that ``TS_CODE`` leaves out must read 0. ``CODE_BITS`` now includes bit 19. The seven expectations that read
``TS_CODE`` with the sensor's alarm up (in ``sensor`` and ``reset_ts``) now expect bit 19 at 1.

The ``sensor`` run adds the cases of the table in *Sensor alarm in TS_CODE*:

- 18 reads aimed at edges *a*, *a* + 1, *f*, *f* + 1 and *n* to *n* + 2, for each alarm rising and falling alone and
  under the other, in both orders. The threshold stays at 0x200 with ``enable`` set, and captures of 0x200 and 0x1ff
  move the threshold alarm at a planned edge while the read is in flight.
- 12 reads back to back while the sensor's alarm follows a pattern under the threshold alarm.
- Four sensor resets with the sensor's alarm up throughout, with and without the threshold alarm, each with a read at
  *r* or *r* + 1.
- Six ``TS_CODE`` reads in flight at a sensor reset in mid-alarm. Three of them were performed before the reset acted,
  and three were held to *r*.

Each aimed case hit its target edge. The first needed one retry, which corrected the bench's lead from launch to performing edge. On the patched RTL the run checked 135 complete reads: 68 with the
sensor's alarm alone, 15 with both alarms, 23 with the threshold alarm alone and 29 with neither. The run fails if any
of these four counts is 0. Its simulated length went from 55.0 to 112.4 us, against a watchdog of 160 us.

On release 2.0's RTL, the patched bench fails ``sensor`` and ``reset_ts`` at the first read with the sensor's alarm
up (``register 0x0101 read 0x000303a7 at clk_ts edge 235; the sensor alarm (bit 19) does not match``), and
``reset_cfg`` and ``registers`` pass. The remaining runs were not made there, since they never raise the sensor's
alarm. A Verilator build of the patched bench and RTL took 12 minutes, and all twelve
runs passed in it, in 13.9 s together (``reset_ts`` 5.8 s, ``sensor`` 2.5 s). This was our own build, not sign-off's
bench check.
