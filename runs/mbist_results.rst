MBIST results on the gate-level top
===================================

The MBIST check (scripts/mbist_sim.py, make mbist-sim) simulates the top's
netlist with the lane's netlist in all four lane instances, in Icarus, with
the kit's cells modelled from their Liberty and the macros from the models in
tb/models. Its testbench (tests/mbist/mbist_tb.sv) releases the resets after
their minimum lengths, writes 1 to MBIST_CTRL through the TAP, reads IDCODE
while March C- runs, polls the done and busy bits of MBIST_STATUS and then
reads the whole register. The script prints the cycle count and a pass or fail
for each of the 14 macros.

Two simulations run side by side, one process each. The clean one uses the
macro models as sign-off does. The other is compiled with SRAM_STUCK_AT, so
that the macro model named by +stuck_at_macro holds one bit of one word at a
fixed value. The check passes when the clean run reports every macro passing
in under the specification's 10,000 cycles and the faulty run reports that
macro and no other. A run that cannot be built, ends early or reads an
unknown status fails.

Netlists
--------

These results are from the layouts of the last whole sign-off runs. The lane
and the top are being rebuilt, and the check will be run again on the final
layouts.

=====  ==========================================================  ========
level  layout                                                      commit
=====  ==========================================================  ========
lane   lane ECO 2, the layout of lane sign-off 2                   1c373d8
top    first top ECO round (ECO run 4), the layout of top
       sign-off run 1, with the lane above inside                  9b4cfe8
=====  ==========================================================  ========

The netlists are the 6_final.v files of those runs, copied so that the
rebuild could not change them during the runs:

::

  make mbist-sim CHECKS_WORK=build/trial TOP_FINAL=TOP_NETLIST LANE_FINAL=LANE_NETLIST
  python3 scripts/mbist_sim.py --work build/trial/mbist_key1 --fault-macro u_flow_state.u_key1.u_mem \
    --fault-word 200 --fault-bit 255 --fault-value 1 TOP_NETLIST LANE_NETLIST

Results
-------

The make target planted its default fault, bit 37 of word 90 of lane 2's
buffer B stuck at 0. The second command planted bit 255 of word 200 of key
bank 1 stuck at 1, to cover the 256x256 model as well. It ran, like the
failing input below, with the testbench one edit earlier, before it passed
the cycle limit from the script and allowed one poll that reads neither done
nor busy. Neither edit acts in a run that passes.

================  ===  =====  =====================  ======================
macro             bit  clean  lane 2 buffer B stuck  key bank 1 stuck
================  ===  =====  =====================  ======================
lane 0 buffer A   2    pass   pass                   pass
lane 0 buffer B   3    pass   pass                   pass
lane 1 buffer A   4    pass   pass                   pass
lane 1 buffer B   5    pass   pass                   pass
lane 2 buffer A   6    pass   pass                   pass
lane 2 buffer B   7    pass   fail                   pass
lane 3 buffer A   8    pass   pass                   pass
lane 3 buffer B   9    pass   pass                   pass
key bank 0        10   pass   pass                   pass
key bank 1        11   pass   pass                   fail
sequence bank 0   12   pass   pass                   pass
sequence bank 1   13   pass   pass                   pass
config bank 0     14   pass   pass                   pass
config bank 1     15   pass   pass                   pass
================  ===  =====  =====================  ======================

=========================  ============  ======  ================  =========  ==========
run                        MBIST_STATUS  cycles  done after start  simulated  simulation
=========================  ============  ======  ================  =========  ==========
clean                      0x0a070001    2,567   2,960 ns          4,050 ns   242 s
lane 2 buffer B stuck      0x0a070081    2,567   2,960 ns          4,050 ns   234 s
key bank 1 stuck           0x0a070801    2,567   2,960 ns          4,050 ns   289 s
=========================  ============  ======  ================  =========  ==========

The 2,567 cycles are the RTL bench's figure (mbist_cycles) and the
specification's count, about a quarter of the 10,000 allowed. The make target took
4 minutes 42 seconds, of which 40 seconds went to the cell models and the two
builds, with two simulation processes on a machine already loaded with other
runs. Lines from the make target's report:

::

  mbist: gso_top .../gso_top_eco1_6_final.v with gso_lane .../gso_lane_eco2_6_final.v, every flop and latch started at a random value
  lane 2 buffer B      7  pass   fail   (planted)
  clean run: MBIST_STATUS 0a070001, 2567 cycles; done 2960.0 ns after the start's Update-DR, 13 polls; 4050.0 ns simulated in 242 s
  fault run: MBIST_STATUS 0a070081, 2567 cycles; done 2960.0 ns after the start's Update-DR, 13 polls; 4050.0 ns simulated in 234 s
  fault run: STUCK_AT mbist_tb.dut.u_lane2.u_buffer_b.u_mem word 90 bit 37 at 0
  MBIST PASS 14 of 14 macros in 2567 cycles; the stuck-at fault in lane 2 buffer B is reported for it alone

Unknown status in the first run
-------------------------------

The first gate-level run read MBIST_STATUS as all unknown in both
simulations. The cycle counter u_mbist.mbist_cycles has no reset, because the
start clears it. In the synthesized netlist its next state is built from AO
and OA cells that also take the counter's own value, and a four-state
simulation keeps that value unknown in the cycle in which the start clears
it. The unknown counter then reached the exit from the hold state, the
controller state, the sweep request, u_flow_state.sweeping and core_idle,
which feeds the controller again.

Silicon powers up with some value in every flop, so the check's cell models
now start every flop and latch at a random value (Icarus's $urandom sequence,
the same in every run). The cell models of the scan and four-state checks are
unchanged, and unknowns after reset stay the subject of make fourstate-gates.

=====================  ==============  ==============
run                    first run       random start
=====================  ==============  ==============
clean MBIST_STATUS     xxxxxxxx        0a070001
faulty MBIST_STATUS    xxxxxxxx        0a070081
=====================  ==============  ==============

A failing input
---------------

On a copy of the top netlist with lane 2's two bist_fail pins swapped, the
clean run still passed and the faulty run reported buffer A, so the check
failed:

::

  fault run: MBIST_STATUS 0a070041, 2567 cycles; done 2960.0 ns after the start's Update-DR, 13 polls; 4050.0 ns simulated in 276 s
  MBIST FAIL fault run reports lane 2 buffer A, expected lane 2 buffer B alone

A netlist that does not exist ends in ``MBIST FAIL ... does not exist``.

Rebuilt top, first ECO round
----------------------------

make mbist-sim with TOP_FINAL set to the rebuilt top's first ECO round (top
ECO 2, commit 6edd2f2) and the lane of lane sign-off 4::

  clean run: MBIST_STATUS 0a070001, 2567 cycles; done 2960.0 ns after the start's Update-DR, 13 polls; 4050.0 ns simulated in 300 s
  fault run: MBIST_STATUS 0a070081, 2567 cycles; done 2960.0 ns after the start's Update-DR, 13 polls; 4050.0 ns simulated in 293 s
  MBIST PASS 14 of 14 macros in 2567 cycles; the stuck-at fault in lane 2 buffer B is reported for it alone

The later ECO rounds have no layout yet, so this run is not of the final top.

Final top
---------

make mbist-sim at commit 943adfd on the top's third ECO round (top ECO 5,
the layout of top sign-off run 4) and the lane of lane sign-off 4::

  macro              bit  clean  fault
  lane 2 buffer B      7  pass   fail   (planted)
  (the other 13 macros: pass in both runs)
  clean run: MBIST_STATUS 0a070001, 2567 cycles; done 2960.0 ns after the start's Update-DR, 13 polls; 4050.0 ns simulated in 282 s
  fault run: MBIST_STATUS 0a070081, 2567 cycles; done 2960.0 ns after the start's Update-DR, 13 polls; 4050.0 ns simulated in 276 s
  fault run: STUCK_AT mbist_tb.dut.u_lane2.u_buffer_b.u_mem word 90 bit 37 at 0
  MBIST PASS 14 of 14 macros in 2567 cycles; the stuck-at fault in lane 2 buffer B is reported for it alone

The key bank 1 fault of the earlier section was not planted again on this
netlist.

Not checked
-----------

- The simulation has no delays. Timing in the mbist mode is sign-off's.
- Every run starts from the same random state, and only two faults, each a
  single stuck bit, were planted. Coupling and address faults were not.
- The sweep of the config words after the run and the reopening of in_tready
  are not checked here. The RTL bench's mbist run checks them.

make signoff 1
--------------

make mbist-sim ran again inside make signoff 1 (commit 84a0536) on the final
top of top sign-off 6 with the lane of lane sign-off 5::

  macro              bit  clean  fault
  lane 0 buffer A      2  pass   pass
  lane 0 buffer B      3  pass   pass
  lane 1 buffer A      4  pass   pass
  lane 1 buffer B      5  pass   pass
  lane 2 buffer A      6  pass   pass
  lane 2 buffer B      7  pass   fail   (planted)
  lane 3 buffer A      8  pass   pass
  lane 3 buffer B      9  pass   pass
  key bank 0          10  pass   pass
  key bank 1          11  pass   pass
  sequence bank 0     12  pass   pass
  sequence bank 1     13  pass   pass
  config bank 0       14  pass   pass
  config bank 1       15  pass   pass
  clean run: MBIST_STATUS 0a070001, 2567 cycles; done 2960.0 ns after the start's Update-DR, 13 polls; 4050.0 ns simulated in 227 s
  fault run: MBIST_STATUS 0a070081, 2567 cycles; done 2960.0 ns after the start's Update-DR, 13 polls; 4050.0 ns simulated in 213 s
  fault run: STUCK_AT mbist_tb.dut.u_lane2.u_buffer_b.u_mem word 90 bit 37 at 0
  MBIST PASS 14 of 14 macros in 2567 cycles; the stuck-at fault in lane 2 buffer B is reported for it alone
