Error-correcting code
=====================

Every 128-bit data word in a data bank has a poison bit, which marks its
contents as lost, and the word and its poison bit are protected together by
a (138,129) SEC-DED code of the Hsiao kind: nine check bits, with an
odd-weight column for each of the 129 protected bits. A single flipped bit is
corrected and any two flipped bits are detected, the poison bit included. A
single upset therefore neither loses a good word nor returns a poisoned one
as good.

Storage
-------

A half-line (one sub-bank of one way) is 256 data bits in a 64x256 SRAM and
21 bits in a 64x21 SRAM at the same row and way.

=========== ===================================================
check bits  contents
=========== ===================================================
8:0         check bits of word 0 (data bits 127:0 and poison bit 0)
17:9        check bits of word 1 (data bits 255:128 and poison bit 1)
18          poison bit of word 0
19          poison bit of word 1
20          spare, written as 0 and never read
=========== ===================================================

Check matrix
------------

The matrix H has nine rows and 138 columns. The poison bit is protected
bit 128 of its word. The column of protected bit *j* (0 to 128, counted
inside the word) is a 9-bit value built by this rule: bits 0 to 83 take the
84 values of weight 3 in ascending order, and bits 84 to 128 take the
smallest 45 values of weight 5 in ascending order. The column of check bit
*k* (0 to 8) is the value with bit *k* alone set, so check bit *k* is the XOR
of every protected bit whose column has bit *k* set.

=================== ========
data bit            column
=================== ========
0                   0x007
1                   0x00b
2                   0x00d
83                  0x1c0
84                  0x01f
85                  0x02f
127                 0x0d9
128 (poison)        0x0da
=================== ========

The rows hold 59, 59, 58, 58, 58, 53, 52, 52 and 28 protected bits (check
bits 0 to 8), so no check bit needs an XOR of more than 64 inputs. A word of all
zeros has check bits of zero.

Syndrome
--------

On a read the check bits are computed again from the data and poison bit
read and XORed with the check bits read, which gives the 9-bit syndrome.

======================================= ========================================
syndrome                                outcome
======================================= ========================================
zero                                    no error
equal to the column of protected bit    corrected: bit *j* is inverted
*j*
one bit set                             corrected: a check bit was wrong, the
                                        data is returned as read
any other value                         uncorrectable, the data is returned as
                                        read
======================================= ========================================

A word whose poison bit is set after correction is uncorrectable whatever its
syndrome and is not counted as corrected. Its data is returned as corrected.
Its syndrome is still computed and reported. A flip of a good word's poison bit is therefore a
corrected error, and a flip of a poisoned word's poison bit leaves it
poisoned.

Poison
------

The poison bits are written as follows.

============================== ==================================================
write                          poison bit of each word
============================== ==================================================
full store                     cleared
reload                         ``rl_poison`` of that half, for both of its words
partial store                  set when the word read as uncorrectable, else
                               cleared
============================== ==================================================

A load that hits a word with its poison bit set returns ``resN_err``, and a
castout read sets the word's bit of ``cr_poison``.

Partial stores
--------------

A partial store reads its way, checks both words, merges its bytes into the
corrected words, encodes them again and writes the half-line back. A word that
read as uncorrectable is written with its poison bit set, even where the
store covers every byte of it, so that the loss stays marked. Its data bits
are the store's bytes merged into the data as read, and its check bits are
computed over that data and the set poison bit. Check bits kept from the read
would let a later read find the poison bit's column as the syndrome and clear
the mark.

Error injection
---------------

Injection acts on the 276-bit codeword of the half-line that a write stores.

============ ===============================================
bits         contents
============ ===============================================
255:0        data
264:256      check bits 8:0 of word 0
273:265      check bits 8:0 of word 1
274          poison bit of word 0
275          poison bit of word 1
============ ===============================================

On a write whose ``gnt_inject`` is set, the bit ``inj_a_bit`` is inverted if
``inj_a_en`` is set, and the bit ``inj_b_bit`` if ``inj_b_en`` is set, after
the check bits are computed. A bit number above 275 inverts nothing, and a
bit named twice is inverted once. The spare is never inverted. A sub-bank applies the injection to its own codeword only, so a
reload that is to take it in both halves needs ``gnt_inject`` set for both
sub-banks. The injection of a partial store acts on its write-back.

Error reports
-------------

A read is counted in ``err_corrected_count`` when one of its words was
corrected and in ``err_uncorrectable_count`` when one was uncorrectable, so a
read with one word of each kind is counted in both. The first corrected and
the first uncorrectable word are reported separately, each with its syndrome
(``err_ce_syndrome``, ``err_ue_syndrome``). While ``err_ce_valid`` or
``err_ue_valid`` is low, the other outputs of that report are zero.
