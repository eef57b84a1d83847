Partition interfaces
====================

The top ``l1d`` holds the west strip (request ports, store data buffer, return
OR and return queues, line-event port, APB registers). ``u_tag`` holds the
arbiter, the tags and the line buffers. ``u_bank0`` to ``u_bank3`` hold the
data. Every signal that crosses between levels, except the partitions'
reset, leaves a flip-flop, so each crossing has a whole cycle less the wire.
The top has no logic on a net between two partitions. It ORs the four banks'
result buses in the west strip in front of its return registers, and
``u_tag`` ORs the four banks' castout-read buses itself.

Cycle numbers below follow the load pipeline of the specification: the request
handshake at the top's port is the clock edge that ends cycle 0, and edge *n*
ends cycle *n*.

Clock, reset and scan
---------------------

Every partition takes ``clk`` from the top's clock tree. Its ``rst_n`` is the
top's synchronized core reset ANDed with the configured state, so the
partitions enter reset as soon as the block's ``rst_n`` asserts and leave it
only once the APB configuration has arrived. Each partition's eight chains
are the block's chains listed in :doc:`interface` (Scan), and ``scan_en`` goes
to every level.

Requests from the top to ``u_tag``
-----------------------------------

``ld0_*``, ``ld1_*`` and ``st_*`` of ``u_tag`` are valid/ready. ``ready`` is a
flip-flop output of ``u_tag``. A transfer happens in every cycle in which both
are high, and ``u_tag`` must take it into arbitration in that same cycle. A
request that arrives in cycle 1 from the top's port register is arbitrated in
cycle 1, so an uncontended load is granted at edge 1. A request that loses is
held inside ``u_tag``, ahead of newer requests of the same requester, and
``u_tag`` lowers ``ready`` early enough that no transfer is ever refused.

========================= ===== ===================================================
signal                    dir   meaning
========================= ===== ===================================================
``ldN_valid``             in    load request of port N
``ldN_addr[45:5]``        in    aligned 32-byte address
``ldN_ready``             out   ``u_tag`` takes a request of port N this cycle
``st_valid``              in    store write request (no data)
``st_addr[45:5]``         in    address
``st_way[1:0]``           in    way from the load/store unit
``st_partial``            in    ``st_be`` is not all ones, so a read-modify-write
``st_ready``              out   ``u_tag`` takes a store this cycle
``st_granted``            out   one cycle high for each store granted, in order
``init_done``             out   the tag clear sweep after reset has ended
``way_disable[3:0]``      in    victim selection skips these ways
``ldN_returned``          in    one cycle high for each port-N return handshake
========================= ===== ===================================================

Store data
----------

A load waits in the top's port register while a store to its half-line,
accepted in the same cycle or earlier, has not been granted (:doc:`spec`,
Requests and arbitration). The top releases it on ``st_granted``, because
``u_tag`` takes a store into arbitration only once it heads its store queue.

The store data and byte enables stay in the top's store buffer. The top sends
each store's request to ``u_tag`` in order, and ``u_tag`` grants stores in
order. ``st_granted`` is registered at the grant edge (edge 1 of that store),
so in the following cycle the top presents the granted store's ``st_data`` and
``st_be`` from the head of its buffer on ``st_data_w``, ``st_be_w``,
``st_data_e`` and ``st_be_e`` of every bank, and pops the head at the end of
that cycle. The bank captures the data at edge 2, with the grant.

Grants to the banks
-------------------

Each sub-bank (index bank * 2 + sub-bank on ``u_tag``, sub-bank alone on a
bank) gets at most one operation per cycle. The grant is registered in
``u_tag`` at edge 1, registered again at the bank at edge 2, and the SRAMs
are read or written in cycle 3.

=================== ======================== ====================================
code (``gnt_op``)   operation                what the bank does
=================== ======================== ====================================
0                   load, port 0             read four ways, return on port 0
1                   load, port 1             read four ways, return on port 1
2                   full store               encode and write ``gnt_way`` in cycle 3
3                   partial store            read ``gnt_way`` in cycle 3, merge into
                                             the corrected words, write in cycle 5
4                   reload write             write ``gnt_way`` of this sub-bank
                                             from ``rl_data`` (both sub-banks are
                                             granted together)
5                   castout read             read ``gnt_way``, return on ``cr_*``
=================== ======================== ====================================

``gnt_row`` is address bits 13:8 and ``gnt_way`` the way of a store, reload or
castout. ``gnt_inject`` marks the one store or reload write that takes the
armed error injection. ``u_tag`` keeps a partial store's sub-bank free of other
grants in cycle 5 (its write) and of grants to the same row in cycle 4.

``rl_data[511:0]`` (half 0 in 255:0) and ``rl_poison[1:0]`` (one bit per
half) of a bank come from flip-flops in ``u_tag`` loaded at edge 1 with the
reload grant, and the bank captures them at edge 2. ``u_tag`` drives one copy
of the reload bus to each bank (``rl0_data`` to ``rl3_data`` and
``rl0_poison`` to ``rl3_poison``) from pins on its west edge facing that bank,
so that every bank's reload pins are a short hop across the vertical channel
and no reload wire of the top runs along the bank column. All four copies
come from the same register.

Lookup results
--------------

``lkN_valid``, ``lkN_hit``, ``lkN_way`` and ``lkN_state`` are registered in
``u_tag`` at edge 3 of a port-N load and go to the top, and all but
``lkN_state`` to every bank. ``lkN_valid`` is high once for every granted
port-N load, hit or miss. A bank uses ``lkN_hit`` and ``lkN_way`` in cycle 4
for its way select.

Results from the banks
----------------------

``resN_data`` and ``resN_err`` are registered at the bank at edge 5 and are
zero unless the bank returns a port-N load in cycle 6. A miss returns zero
data with ``resN_err`` low. The top ORs the four banks and captures the return
at edge 6, together with the lookup result that it has delayed by two cycles.

``cr_data`` and ``cr_poison[1:0]`` (one bit per 128-bit word) are the
corrected half-line of a castout read, registered at the bank at edge 5 of
that read and zero otherwise. Each bank's castout read bus goes straight
across the vertical channel to its own inputs on ``u_tag`` (``cr0_data`` to
``cr3_data``, ``cr0_poison`` to ``cr3_poison``). ``u_tag`` ORs the four and
captures the result at edge 6.

Each bank reports the ECC outcome of its reads (loads that hit, castout reads
and the reads of partial stores) at edge 5. The first corrected and the first
uncorrectable word of the cycle are reported on separate outputs (for each
kind sub-bank 0 first, then word 0 first).

============================ ================================ =======================================
corrected                    uncorrectable                    meaning
============================ ================================ =======================================
``err_ce_valid``             ``err_ue_valid``                 a word of this kind was read
``err_ce_row[5:0]``          ``err_ue_row[5:0]``              row of the first such word
``err_ce_half``              ``err_ue_half``                  its sub-bank
``err_ce_way[1:0]``          ``err_ue_way[1:0]``              its way
``err_ce_word``              ``err_ue_word``                  its 128-bit word in the half-line
``err_ce_syndrome[8:0]``     ``err_ue_syndrome[8:0]``         its syndrome
``err_corrected_count[1:0]`` ``err_uncorrectable_count[1:0]`` reads with a word of this kind (0 to 2)
============================ ================================ =======================================

Error injection
---------------

The top sends the injection settings to every bank: ``inj_a_en`` and
``inj_b_en`` enable the two flips, and ``inj_a_bit`` and ``inj_b_bit`` index
the 274 bits of a half-line codeword, 0 to 255 the data, 256 to 264 the check
bits of word 0 and 265 to 273 those of word 1. The top pulses ``inj_arm``
for one cycle when an injection is written. ``u_tag`` then marks the next
store or reload grant with ``gnt_inject`` and pulses ``inj_taken``, and the
bank flips the enabled bits of the codeword that it writes.

Line events
-----------

``ln_valid``, ``ln_kind``, ``ln_addr`` and ``ln_way`` leave ``u_tag`` from
flip-flops and are held until ``ln_ready`` (a flip-flop of the top) is high.
For an evict notice the top pulses ``ln_evict_done`` once the load/store
unit has taken the notice and every store that the port accepted before that
handshake has been passed to ``u_tag``. For a fill notice the top pulses
``ln_fill_done`` in the cycle after the load/store unit has taken it. The
top's line-event port holds up to two notices and passes them on in order,
so ``u_tag`` frees the reload entry whose fill notice is the oldest one
handed over; an entry is freed only once the load/store unit has its
notice.

Events
------

``lose[4:0]`` (reload, castout, store, load 0, load 1) is high in each cycle
in which that requester lost arbitration. ``fill_dropped`` (a duplicate line)
and ``fill_orphan`` (a last beat that matched no entry) are one-cycle pulses.

Fill and castout
----------------

The fill and castout ports of ``u_tag`` are the block's own, wired straight
to the top's east pins with no logic of the top on them, and registered at
``u_tag``'s east edge. ``fill_ready`` and ``co_valid`` are gated with
``u_tag``'s reset, so they fall as soon as the block's ``rst_n`` asserts.

Reserved pins
-------------

``fwd_valid[1:0]`` and ``fwd_data[1:0][255:0]`` on ``u_tag`` are the
forwarding buses of the final drop, one for each load port (bit or word *N*
for port *N*). In the base they are driven low and the top leaves them
unconnected. In the final drop each is driven by its port's forwarding
register, and ``fwd_data[N]`` is zero whenever ``fwd_valid[N]`` is low.
