Registered tick, clock tree and global route
============================================

Run cts-tick rebuilt the block from synthesis after the tick pin was given a
register of its own (commit 1dea981), with the stage scripts of commit
9b63c44, by ``make grt THREADS=8``. Run cts-first had left every setup miss on
paths from the ``tick`` pin into clock-gate enables. The pin's budget ends
360 ps after the mean register arrival, while the gates sit about 200 ps into
the tree, so only about 280 ps were left for the acceptance logic and its
fan-out to the gates. With the register, the path to the gates starts at a
flop and ends well inside the period.

The clock-tree stage now also repairs hold once more after legalizing, which
took the last -54.3 ps to +4.4 ps with a few more delay cells.

=====================================  ==============  ==============
Item                                   cts-first       cts-tick
=====================================  ==============  ==============
Synthesized cells                      116,680         116,632
Registers                              17,103          17,104
Placement, setup WNS (ideal clocks)    +12.3 ps        +9.7 ps
Clock tree, setup WNS after repair     -146.8 ps       -1.8 ps
Clock tree, setup TNS                  -1,252.5 ps     -7.2 ps
Clock tree, hold WNS                   -1.6 ps         +4.4 ps
Hold cells                             6,256           6,802
SLVT cells                             0.2%            0.3%
core_clk register arrival (slow)       352 to 592 ps   357 to 596 ps
=====================================  ==============  ==============

Global route
------------

``flow/grt.tcl`` holds back 45% of M2, 35% of M3 and 20% of M4 to M7. It
found no overflow, and M2 and M3 are the fullest layers::

    M2              679654        297536           43.78%             0 /  0 /  0
    M3              966490        439129           45.44%             0 /  0 /  0
    M4             1007323        280824           27.88%             0 /  0 /  0

    [  1.2 min] Routed globally: setup WNS -59.8 TNS -8208.9 (slow), hold WNS -5.3 TNS -23.5 (fast)
    [  7.4 min] After timing repair: setup WNS -6.2 TNS -52.0 (slow), hold WNS 4.8 TNS 0.0 (fast)

The worst remaining setup path at global route ends on the enable of
``u_decoder.u_stage_gate`` (-5.1 ps). Repair added 355 cells.

Not yet seen in this record: detailed routing, extraction and sign-off.
