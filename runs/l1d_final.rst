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

``make ... CHECK_REVISION=final`` reads the final layouts. On the layout
above, the flat clock skew read 154.0 ps and the flat hold at the fast
corner -1.1 ps, and a whole sign-off run failed its port skew check::

   fail port_skew/func/SS/clk: 0.081093 ns (at most 0.0625),
   u_load0.tag_addr[18]$_DFFE_PP_/CLK at 0.3927, mean 0.4738;
   38 of 2542 port registers over

Load port 0's request registers (``u_load0.tag_addr`` and ``skid_addr``)
sat on seven leaves of the top's register tree, 392.7 to 446 ps against a
mean of 473.8 ps over the port registers, and so did the line events'
capture registers on an eighth. The flat hold miss was a scan stitch of the
line events (``u_line.waiting[1]`` to the scan input of
``u_line.target[3]``).

The scripted step after the ECO was extended. It now reads the clock of
every register of ``clk`` that a functional port feeds or that feeds an
output port (2,547), and puts BUFx2 delay cells at the input of each leaf
whose earliest such register is more than 40 ps before their mean (flow's
derated view), one at a time until it is within 35 ps. Hold repair to the
ECO's 13 ps margin follows, then the hold-buffer removal above, then
legalization around the locked cells and the route of every changed net.
It put 21 delay cells on nine leaves and routed 1,313 nets again with no
fault.

=================================  ==============  ==============  ===================
check                              first layout    after the step  base (same commit)
=================================  ==============  ==============  ===================
flow's ECO setup / hold            +16.14 / -1.11  +18.13 / +15.61
flat clock insertion               546.7 ps        546.8 ps        527.8 ps
flat clock skew                    154.0 ps        99.4 ps         91.4 ps
flat setup, func, slow             +7.3 ps         +7.3 ps         -37.5 ps (open)
flat hold, func, slow / fast       +15.0 / -1.1    +32.8 / +10.9   +32.8 / +10.4
channels                           10.920 um                       10.920 um
scan flush, 48 chains of the top   24,942 flops,                   23,883 flops,
                                   longest 974                     longest 974
SLVT share                         0% each level                   0% each level
=================================  ==============  ==============  ===================

The skew is 0.6 ps inside its limit. The base revision's flat setup miss
lies on ``u_core_regs.inj_a_en`` into bank 3, which the final top's layout
routes shorter.
