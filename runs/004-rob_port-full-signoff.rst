Full sign-off of the routed partition
=====================================

We ran the whole sign-off once on the layout of reading 4 (18 minutes with 8 jobs). The layout and
timing checks all pass, drc and lvs included::

    PASS  lvs          7 of 7 items passed, 178 s
    PASS  slack        36 of 36 items passed, 192 s
    PASS  equiv        5 of 5 items passed, 602 s
    PASS  drc          3 of 3 items passed, 900 s
    SIGNOFF FAIL rob_port (not signed off): 21 passed; failed: gatesim, rtl, structure, crossings, sdc, record

Results
-------

=============  ======  ===================================================================
Check          Result  Finding
=============  ======  ===================================================================
drc, lvs       pass    kit deck clean, every cell and wire held to the database
equiv          pass    final netlist equal to the synthesized one with scan_en held at 0
slack, clocks  pass    setup +29.6 ps (func, SS), hold +9.6 ps (FF)
power, ir      pass    28.5 mW
structure      fail    the 12 lockup latches are not listed under allow, and txf_data
                       bits 480 to 511 are unread
sdc            fail    scan_out budget of 1.2 ns against the 2.4 ns that the
                       configuration asks for
crossings      fail    no crossing is listed yet (13,400 unlisted)
rtl            fail    2,304 registers differ, 64 exist only in the netlist
                       (u_txq.entry_data bits 464 to 479)
gatesim        fail    rob_bank assertion in the top's bench, also on the synthesized
                       netlist
=============  ======  ===================================================================

Since equiv passes, the rtl differences are already in the synthesized netlist and do not come from
the layout. The sdc failure follows from the lockup latches and needs the configuration's scan_out
budget to change with the SDC.

Not checked
-----------

The chains were not shifted in simulation, and the top has not yet been timed with these views.
