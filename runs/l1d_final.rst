Final top
=========

The final top is the base top's outline, pins, floorplan and scripts with
the final netlist (the forwarding buses joined into the load ports' return
ORs), around the signed-off data bank and the final tag partition. Its
signal pins are copied from the base top's routed DEF.

Timing
------

The flow's ECO ended at -11.49 ps of setup and -1.10 ps of hold, and a
timing run of the sign-off command on that layout failed setup at one end::

   fail setup/func/SS: -0.002968 ns (at least 0), ln_ready to
   u_line.u_event.out_data[36]$_DFFE_PP_/D; 1 of 19927 endpoints miss

The capture registers of the line events came out on a leaf of the
register tree about 58 ps earlier than the top's mean, and the input's
budget counts from the mean. Their paths from ``ln_ready`` carried up to
eleven hold buffers put in at the tree and route stages, while their hold
slack at the fast corner was 69 to 138 ps. A scripted step on the routed
layout after the ECO (``flow/l1d_final/eco_trim.tcl``) takes out hold
buffers on each end that misses setup by less than 10 ps of margin, from
the end backwards, while the hold slack through each buffer covers its
slow-corner delay and the margin. It took out 24 buffers, one on each such
end, and routed the 24 joined nets again with no fault.

=====================================  ==========  =========  ===========
step                                   setup (ps)  hold (ps)  sign-off
=====================================  ==========  =========  ===========
flow's ECO                             -11.49      -1.10      setup -2.97
after the hold buffer step             +16.14      -1.11      slack passes
=====================================  ==========  =========  ===========

The flow's hold figure is a scan path (below); the sign-off command's hold
checks pass at every corner in both modes.

Pins and views
--------------

Every one of the 1,779 pins of the base top is kept with its shape, and
the final top's abstract agrees with its DEF (pin comparison). The data
bank's files that the final top reads are those of the base.

Own checks of the final revision
--------------------------------

``make ... CHECK_REVISION=final`` reads the final layouts:

=================================  ==============  ===================
check                              final           base (same commit)
=================================  ==============  ===================
flat clock insertion               546.7 ps        527.8 ps
flat clock skew                    154.0 ps (miss) 91.4 ps
flat setup, func, slow             +7.3 ps
flat hold, func, slow / fast       +15.0 / -1.1 ps
channels                           10.920 um       10.920 um
SLVT share                         0% each level   0% each level
=================================  ==============  ===================

Both misses are open. The skew comes from 47 registers of load port 0's
request (``u_load0.tag_addr`` and ``skid_addr``) on seven leaves of the top's
tree, 392.7 to 446 ps against the latest SRAM clock in bank 0 at 546.7 ps;
their hold slack at the fast corner is 22 to 31 ps, so delaying those leaves
by the 60 ps that the limit needs would also need hold padding on their
inputs. The flat hold miss is a scan stitch, ``u_line.waiting[1]`` to the
scan input of ``u_line.target[3]``, whose wire the ECO's route shortened
after its hold repair; the sign-off command's shift-mode hold passes there.
Neither is fixed in this layout. The fix is a further scripted step on the
routed top, delay at the roots of those leaves and hold padding where it
then falls short, followed by a whole run of the top.
