Pin comparison, base against final (excerpt)
=============================================

Written by ``make check-pins`` (scripts/pin_compare.py) on the layouts of the working build at commit 8cbf4e8; the whole table is build/checks/pins.rst. Its summary lines:

::

   FIGURE pins_kept_l1d_bank 1962 of 1962 (0 changed, 0 removed, 0 added)
   FIGURE pins_kept_l1d_tag 4538 of 4538 (0 changed, 0 removed, 0 added)
   FIGURE pins_kept_l1d 1779 of 1779 (0 changed, 0 removed, 0 added)
   pins: every base pin is kept

The first rows of each level's table, and the ends of both forwarding buses and a few other pins, are:

======== ========================== ====== =========================================== ===========================================
level    pin                        status base                                        final
======== ========================== ====== =========================================== ===========================================
l1d_bank VDD                        same   M6 29 shapes in 2.160 1.788 193.266 99.276  M6 29 shapes in 2.160 1.788 193.266 99.276
l1d_bank VSS                        same   M6 29 shapes in 2.160 1.404 193.266 98.892  M6 29 shapes in 2.160 1.404 193.266 98.892
l1d_bank clk                        same   M6 0.000 49.152 0.069 49.184                M6 0.000 49.152 0.069 49.184
l1d_tag  fill_valid                 same   M6 49.394 255.488 49.464 255.520            M6 49.394 255.488 49.464 255.520
l1d_tag  fwd_data[0]                same   M4 0.000 287.328 0.084 287.352              M4 0.000 287.328 0.084 287.352
l1d_tag  fwd_data[255]              same   M4 0.000 297.312 0.084 297.336              M4 0.000 297.312 0.084 297.336
l1d_tag  fwd_data[256]              same   M4 0.000 176.064 0.084 176.088              M4 0.000 176.064 0.084 176.088
l1d_tag  fwd_data[511]              same   M4 0.000 190.176 0.084 190.200              M4 0.000 190.176 0.084 190.200
l1d_tag  fwd_valid[0]               same   M4 0.000 302.112 0.084 302.136              M4 0.000 302.112 0.084 302.136
l1d_tag  fwd_valid[1]               same   M4 0.000 189.792 0.084 189.816              M4 0.000 189.792 0.084 189.816
l1d      clk                        same   M6 0.000 298.752 0.069 298.784              M6 0.000 298.752 0.069 298.784
l1d      ld0_req_valid              same   M4 0.000 443.328 0.084 443.352              M4 0.000 443.328 0.084 443.352
======== ========================== ====== =========================================== ===========================================
