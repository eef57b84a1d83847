Registers and resets
====================

The cache has one APB slave on ``pclk``. Its registers fall into two groups.
The APB-domain registers (way disable, error injection settings, status) are
held in ``pclk`` flip-flops and answer without involving the core clock. The
core-domain registers (error log and event counters) count in ``clk`` and are
reached through a request/acknowledge bridge: the APB side sends a request
with held data, the core side acts on it and returns a held snapshot.

The way disable and injection settings are configuration. Their working copy
sits in ``clk`` next to ``u_tag`` and the banks, and the APB side sends it
again after every release of ``rst_n``, after its own reset and after every
change.

Bus protocol
------------

The slave follows APB3 with a 12-bit address and 32-bit data. Only word
accesses exist, so ``apb_paddr[1:0]`` is ignored. Every APB input is
registered before use, so a transfer has at least one wait state.

========================================== ===============================
access                                     ``apb_pready`` high in
========================================== ===============================
APB-domain register, or any refused access second cycle of the access phase, or
                                           later under a core reset (see `Core
                                           reset alone`_)
core-domain register, or an INJECT write   fifth to seventh cycle of the access phase
========================================== ===============================

The core-domain figure holds for ``clk`` at 800 MHz and ``pclk`` at 100 MHz
and depends on where the synchronizers resolve. A testbench must wait for
``apb_pready`` and never count cycles. The slave starts a transfer on its
registered setup phase, or on an access phase that it has not yet answered,
so a transfer that began while the slave was still leaving reset is served
as soon as the reset has ended.

``apb_pslverr`` is set, with no effect on any register and read data zero,
for:

* an address that is not in the map below,
* a write to STATUS,
* a write of 0xF to WAY_DISABLE,
* an INJECT write whose enabled bit index is above 275,
* a core-domain access or an INJECT write while STATUS.CORE_RESET is 1.

Register map
------------

====== ================== ======== =================== ===========
offset name               domain   access              reset value
====== ================== ======== =================== ===========
0x000  WAY_DISABLE        pclk     read/write          0x00000000
0x004  INJECT             pclk     read/write          0x00000000
0x008  STATUS             pclk     read only           see fields
0x100  CE_LOG             clk      read, write clears  0x00000000
0x104  UE_LOG             clk      read, write clears  0x00000000
0x108  CE_COUNT           clk      read, write clears  0x00000000
0x10C  UE_COUNT           clk      read, write clears  0x00000000
0x110  FILL_DROPPED       clk      read, write clears  0x00000000
0x114  FILL_ORPHAN        clk      read, write clears  0x00000000
0x118  LOSE_RELOAD        clk      read, write clears  0x00000000
0x11C  LOSE_CASTOUT       clk      read, write clears  0x00000000
0x120  LOSE_STORE         clk      read, write clears  0x00000000
0x124  LOSE_LOAD0         clk      read, write clears  0x00000000
0x128  LOSE_LOAD1         clk      read, write clears  0x00000000
====== ================== ======== =================== ===========

Reset values apply to the reset of the register's own domain (``presetn``
for pclk, ``rst_n`` for clk). Bits not listed in the field tables read as
zero and ignore writes. A write to a core-domain register clears it,
whatever the write data.

WAY_DISABLE
~~~~~~~~~~~

===== ============ ============================================================
bits  field        meaning
===== ============ ============================================================
3:0   DISABLE      a set bit keeps victim selection away from that way
===== ============ ============================================================

The setting acts on victim selection only. A line already held in a disabled
way still hits, takes stores and is cast out normally, and stays until it is
evicted by a reset sweep. A write of 0xF is refused, because it would leave
no victim. The write completes at once and the new value reaches the core in
the background. STATUS.CONFIG_PENDING reads 1 until the core holds it.

INJECT
~~~~~~

===== ============ ============================================================
bits  field        meaning
===== ============ ============================================================
8:0   BIT_A        codeword bit flipped by injection A
15    ENABLE_A     injection A is used
24:16 BIT_B        codeword bit flipped by injection B
31    ENABLE_B     injection B is used
===== ============ ============================================================

A bit index addresses one of the 276 bits of a half-line codeword as it is
written to a sub-bank:

========= ==================================================
index     bit
========= ==================================================
0-255     data bit of the half-line
256-264   check bit 0 to 8 of word 0 (data bits 127:0)
265-273   check bit 0 to 8 of word 1 (data bits 255:128)
274       poison bit of word 0
275       poison bit of word 1
========= ==================================================

An accepted write stores the fields and arms one injection. The next store or
reload write granted after the arm reaches the core takes it, with the flip
applied to every enabled bit of the codeword written in that sub-bank, or in
each of the two halves of a reload write. Two
enabled bits at different indices give a double error, and equal indices
flip that one bit once, a single error. A write while an injection is still armed replaces the
settings and leaves a single armed injection. STATUS.INJECT_ARMED reads 1
from the end of the write until the injection is taken. The write completes
only after the core has been armed, so it is a core-domain access and is
refused while STATUS.CORE_RESET is 1. A read returns the stored fields.

STATUS
~~~~~~

===== ================ ========================================================
bits  field            meaning
===== ================ ========================================================
0     CORE_RESET       the core domain is in reset or left it less than 40
                       ``clk`` cycles ago, as seen in ``pclk``
1     CONFIG_PENDING   the core does not yet hold the current WAY_DISABLE and
                       INJECT fields
2     INJECT_ARMED     an injection is armed in the core and not yet taken
===== ================ ========================================================

The three bits cross from ``clk`` through two-flop synchronizers and lag the
core by up to three ``pclk`` cycles. They read 0, 1 and 0 for the first two
cycles after ``presetn`` is released.

CE_LOG and UE_LOG
~~~~~~~~~~~~~~~~~

CE_LOG holds the first corrected error and UE_LOG the first uncorrectable
error since the core reset or since the register was last cleared. Later
errors of the same kind are counted but not logged. When several banks report
in one cycle, the lowest bank number is logged. Within a bank the first
corrected and the first uncorrectable word of the cycle are reported
separately (sub-bank 0 before sub-bank 1, word 0 before word 1), so one read
can fill both registers.

===== ============ ============================================================
bits  field        meaning
===== ============ ============================================================
8:0   SYNDROME     SEC-DED syndrome of the word
9     WORD         128-bit word in the half-line
11:10 WAY          way read
12    HALF         sub-bank, address bit 5
18:13 ROW          row in the bank, address bits 13:8
21:20 BANK         bank, address bits 7:6
31    VALID        the fields hold an error
===== ============ ============================================================

A word whose poison bit is set is logged as uncorrectable, with the syndrome
of its check bits.

Event counters
~~~~~~~~~~~~~~

Every counter is 32 bits wide and saturates at 0xFFFFFFFF.

============= =================================================================
register      counts
============= =================================================================
CE_COUNT      reads with a corrected word (loads that hit, castout reads and
              the reads of partial stores)
UE_COUNT      reads with an uncorrectable word
FILL_DROPPED  completed fills dropped because the line was present (other
              than as a state upgrade) or held in another reload entry
FILL_ORPHAN   last fill beats that matched no reload entry
LOSE_RELOAD   cycles in which the reload requester lost arbitration
LOSE_CASTOUT  cycles in which the castout requester lost arbitration
LOSE_STORE    cycles in which the store requester lost arbitration
LOSE_LOAD0    cycles in which load port 0 lost arbitration
LOSE_LOAD1    cycles in which load port 1 lost arbitration
============= =================================================================

An event is counted two cycles after ``u_tag`` or a bank reports it. A read
returns a snapshot taken in ``clk`` when the request arrives. Reads of two
registers are two snapshots, so they are not taken in the same cycle.

Clock domains
-------------

========================================= ======== ===========================
logic                                     clock    reset
========================================= ======== ===========================
ports, queues, store buffer, line events, clk      ``rst_n``
error log, counters, working copy of the
configuration
``u_tag`` and ``u_bank0`` to ``u_bank3``  clk      ``rst_n``, held until the
                                                   configuration has arrived
core side of the APB bridge (request      clk      ``presetn`` as
synchronizer, acknowledge, snapshot)               synchronized in ``pclk``
APB slave, APB-domain registers           pclk     ``presetn``
========================================= ======== ===========================

Three synchronizers, each with asynchronous assertion and release two clock
edges after its input rises, take ``rst_n`` into ``clk``, ``presetn`` into
``pclk``, and the synchronized ``presetn`` on into ``clk``. All other
flip-flops reset synchronously from these. The core side of the bridge is on
the APB reset so that a core reset alone never leaves the two halves of a
handshake out of step, and on the synchronized one so that it leaves reset
only after a ``pclk`` edge has cleared the APB side's request toggle. While
``pclk`` is stopped after ``presetn`` has been low, the core side stays in
reset, so no configuration reaches the core, and after a core reset the ports
do not become ready.

================================ ========= ========================================
crossing                         direction method
================================ ========= ========================================
request (toggle), operation,     to clk    toggle through a two-flop synchronizer,
register index, configuration              other fields held until acknowledged
acknowledge (toggle), snapshot   to pclk   toggle through a two-flop synchronizer,
                                           snapshot held until the next request
core in reset, configured,       to pclk   levels through two-flop synchronizers
injection armed
================================ ========= ========================================

Every request carries the whole configuration, so any core-domain access also
refreshes the core's copy.

Resets
------

The two resets are independent. Either can be asserted at any time, for any
length, with the other domain running.

Core reset alone
~~~~~~~~~~~~~~~~

While ``rst_n`` is low (and for two ``clk`` edges after it rises):

* ``ld0_req_ready``, ``ld1_req_ready``, ``st_ready``, ``fill_ready``,
  ``ld0_ret_valid``, ``ld1_ret_valid``, ``ln_valid`` and ``co_valid`` are low,
  so no port transfers. They are gated with the synchronized reset and fall
  as soon as ``rst_n`` falls, without waiting for a clock edge.
* Loads, stores, line events, fill beats and castouts in flight are lost. No
  return is made for a load accepted before the reset. A fill line that was
  partly sent before the reset ends as an orphan last beat, which is accepted,
  dropped and counted in FILL_ORPHAN.
* The error log, every counter, the working copy of the configuration and the
  armed injection are cleared.
* STATUS.CORE_RESET is 1 within three ``pclk`` cycles of the assertion and
  for at least four ``pclk`` cycles, so a reset of any length can be read.
  While it is 1, a core-domain access or an INJECT write ends with
  ``apb_pslverr`` and has no effect, in the second cycle of the access phase,
  or in a later one when STATUS.CORE_RESET rises before the request has been
  sent to the core. An access whose request has been sent completes
  normally, and the core performs it when the request arrives, which may be
  before, during or after the reset. Its read data is then the value before
  the reset or a reset value, and an arm that arrives after the release is
  in force (STATUS.INJECT_ARMED reads 1).
* WAY_DISABLE and INJECT keep their values and can be written. A WAY_DISABLE
  write is sent to the core after the release.

After ``rst_n`` rises, the cache starts in this order:

===== =========================================================== ===============
step  event                                                       typical time
===== =========================================================== ===============
1     core reset released by its synchronizer                     2 ``clk``
2     STATUS.CORE_RESET falls in ``pclk``                         40 ``clk``, then
                                                                  2 to 3 ``pclk``
3     APB side sends WAY_DISABLE and the INJECT fields (no arm)   1 ``pclk`` and
                                                                  3 ``clk``
4     ``u_tag`` and the banks leave reset                         1 ``clk``
5     tag clear sweep                                             256 ``clk``
6     ready rises on the load, store and fill ports               2 ``clk``
===== =========================================================== ===============

At 800 and 100 MHz the ports are ready about 330 ``clk`` cycles after
``rst_n`` rises. If ``presetn`` is low at that time, step 3 waits for it, and
the cache stays in reset until the configuration has arrived.

APB reset alone
~~~~~~~~~~~~~~~

While ``presetn`` is low (and for two ``pclk`` edges after it rises):

* ``apb_pready`` is low, so no APB transfer completes. It is gated with the
  synchronized reset and falls as soon as ``presetn`` falls. ``apb_pslverr``
  and ``apb_prdata`` keep their values until the first ``pclk`` edge of the
  reset, which clears them. An access in progress is abandoned, and a
  core-domain write or an INJECT write so abandoned may or may not have taken
  effect.
* WAY_DISABLE and INJECT return to zero and the bridge returns to idle on
  both sides.
* The core runs on. Its ports, the error log and the counters are not
  touched, and it keeps its working copy of the configuration.

After the release, the APB side sends the reset values to the core, so way
disable becomes 0 and both injection enables are cleared. An injection that
was armed in the core stays armed, flips no bit when it is taken, and
STATUS.INJECT_ARMED reads 1 until then. An access in the first cycle after the
release is served normally.

Both resets
~~~~~~~~~~~

Both domains behave as described above. The core waits for the APB side to
leave reset and send its reset values before ``u_tag`` and the banks leave
reset.
