Partition with the deskew give-up at the buffer level and the checked alignment status
======================================================================================

Cause
-----

Cases run against the interface found two faults of the receive deskew and one of the elastic buffer's
parameter, all in the partition's RTL (review findings D1 to D3):

* A lane of a port held in reset made the port's other lanes overflow in the hunt. A holding lane gave up its
  marker only after ``2 × EB_DEPTH − 4`` core cycles, whatever its buffer held behind the marker. While one lane
  was in reset, the others gave up a marker, read on, and at marker intervals up to 24 words reached the next one
  with several words behind it, so the full hold filled the buffer. The design's bench on the RTL of commit
  ``17fae74``, a 300-cycle lane reset at an interval of 16, read 67 on the port's overflow counter.
* ``sts_aligned`` was set on the joint pop of the held markers, one cycle before their lane and ``8'hA5`` fields
  were checked, so a marker with a bad field showed the port aligned for one core cycle.
* ``rob_elastic_buffer`` at a depth that is not a power of two elaborated and lost words.

Changes
-------

* Commit ``6a9cb39``: each buffer shows the core side when it holds ``EB_DEPTH − 1`` words, and a holding lane
  gives its marker up then as well as after the count. ``sts_aligned`` is a status flop, set one cycle after
  the pop once the fields pass and cleared at the same edge as before. Depths other than 4, 8 and 16 stop
  elaboration.
* Commit ``343718b``: the route and finish stages count the router's markers after their last routing step, and
  the stage check reads that count.

The partition was rebuilt from synthesis at 8 threads (2 min 41 s to the views).

Results
-------

Flow stage reports, slow corner for setup and fast corner for hold, in ps, against run 022 (the layout that
run 027 signed off):

=================================  ===========  ===========
Figure                             Run 022      Run 031
=================================  ===========  ===========
Synthesized cells                  37,386       38,183
Utilization (cells and taps)       65.7%        66.3%
Flow final setup (SS)              +25.0        +11.4
Flow final hold, SS / FF           +15.3/+10.1  +16.2/+10.2
Router markers after finish        0            0
Core skew, SS / FF                 19.7/13.3    25.8/21.1
Lane skew, SS                      40.7-43.4    40.6-44.1
=================================  ===========  ===========

The worst setup path is new. It runs from a lane buffer's read pointer through the level compare into the
hunt's pop and back to the pointer's enable (``u_lane4/u_buffer/read_ptr[2]`` to ``read_gray[1]``, +11.4 ps).

The project's checks on the final layout pass: stage slack (router markers 0 at the route stage after repair and
at finish), floorplan (66.3%), clock tree, Gray buses (spread 20.0 to 72.3 ps at SS), scan shift through all 12
chains, and equivalence of the final netlist with the RTL.

Sign-off
--------

``signoff run signoff/rob_port.toml -j 3 --record`` at commit ``0381caf``: SIGNOFF PASS, 27 checks, in 58 minutes
beside the top's timing reading, figures written to ``runs/signoff.csv``:

.. code-block:: text

   setup/func/SS        pass  0.019945  u_lane4/u_buffer/read_ptr[2] to u_lane4/u_buffer/read_gray[1]
   hold/func/FF         pass  0.010192
   hold/func/SS         pass  0.01639   rx_marker[25] to u_lane6/capture[33]
   coverage             pass  lines 100 % (341), branches 100 % (126)
   mutants              pass  30 of 30, control 20 of 20 (the design's own bench alone: 100 % and 90 %)
   ir                   pass  drop/VDD 0.526 %, drop/VSS 0.510 % (at most 1)
   clocks               pass  port_skew/func/SS/core_clk 0.016917 ns (at most 0.0339)
   drc, lvs, gatesim    pass

The first whole run, at commit ``496799f``, passed every check but mutants: the new deskew bench passed its
depth to ``rob_port`` as a parameter, and sign-off's mutant runs, which build the partition as one flattened
module without parameters, could not build it. The bench now passes the depth only where ``make test-deskew``
reads ``tests/deskew/any_depth.svh`` ahead of it (commit ``07526ab``), and the mutant check passed alone before
the second whole run.

Not done: the partition's hand-off views were rebuilt and checked (``make handoff-rob_port``, every item
passes), but no gate-level run beyond sign-off's gatesim was made.
