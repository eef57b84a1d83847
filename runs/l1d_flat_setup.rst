Base top: flat setup into bank 3's injection inputs
===================================================

The flat analysis of the base top (own check ``check-flat-timing``) read
setup 37.5 ps short at the slow corner, in the clean sign-off of f913930
and again on the layout of ed6a7ff, where the top's own timing and the
sign-off command, which time the banks by their models, read +6.3 ps. The
path runs from ``u_core_regs.inj_a_en`` in the west strip through the top's
repeaters to ``u_bank3/inj_a_en``, and inside the bank through the
injection mask and the check-bit XOR to a data SRAM's write data::

  479.5  u_core_regs.inj_a_en$_SDFFE_PP0P_/CLK
  561.9  u_core_regs.inj_a_en$_SDFFE_PP0P_/QN
 1172.4  u_bank3/input75/A                   (slew 131.6 ps)
 1672.9  u_bank3/u_sub0.u_data1.u_ram/wd_in[232]
 1635.3  data required time
  -37.5  slack (VIOLATED)

Cause
-----

The partitions' timing models hold nominal delays, so that the top's
derates are not counted twice on their clock-to-output arcs. The top
derates no setup arc, though, while the flat analysis derates a partition's
own data path behind an input by 5% late and its clock path by 5% early.
Behind this input the bank's data path is about 476 ps and its clock path
274 ps, which is 37.5 ps of derate that the model leaves out. The rest of
the 44 ps between the two analyses is the slow edge at the bank's input
buffer.

The top's path was slow as well. Before the ECO the flow read +34.4 ps of
setup at this end; the ECO's hold repair, with 13 ps of margin, put 2,991
buffers into the top, some on the short branches of the injection nets to
the banks beside the strip, and the flow's figure fell to -1.1 ps.

Fix
---

A scripted step after the ECO (``flow/l1d/eco_trim.tcl``) reads the
extracted layout with 50 ps more setup uncertainty at the clock pin of
every partition, which covers the derate behind the deepest input, takes
out hold buffers that such a path can't afford where hold allows, repairs
setup by sizing and buffering, then hold with its margin, and routes the
changed nets again. The final top keeps its own step, and its flat setup
(+7.3 ps) did not need this margin.

Flow figures (run ``top_trim``, layout of e5cf6de)::

  eco: 5_3_eco_before setup 34.40 ps, hold 8.45 ps
  eco: 5_3_eco_after setup -1.07 ps, hold 9.19 ps
  trim: 5_4_trim_before setup -51.29 ps, hold 9.19 ps
  trim: 0 hold buffers to remove
  trim: 706 nets routed again (11 cells resized, 253 hold buffers)
  trim: 5_4_trim_after setup -27.22 ps, hold 13.65 ps

The trim's figures include the 50 ps. Its worst end is then the input port
``fill_data[52]`` into the tag partition through the port buffer, which the
top can't shorten; by the models it has +22.8 ps.

Result
------

=================================  ==================  ==================
own check, base top                layout of ed6a7ff   layout of e5cf6de
=================================  ==================  ==================
flat setup, func, slow             -37.5 ps            +2.6 ps
flat setup, func, fast             not read            +231.4 ps
flat hold, func, slow / fast       +32.8 / +10.4 ps    +32.8 / +10.9 ps
flat hold, shift, slow / fast      not read            +32.8 / +10.9 ps
flat clock insertion / skew        527.8 / 91.4 ps     527.5 / 91.1 ps
=================================  ==================  ==================

The worst flat setup end is now ``fill_data[52]`` at +2.6 ps, with bank 2's
and bank 3's castout read data at +7.3 ps. The injection path meets. The
margin of 2.6 ps is thin: an input whose partition path is deeper than the
bank's injection path would need more than 50 ps.
