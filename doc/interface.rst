Chalcedony-PCL interface
========================

This document specifies what you see at the ports and registers of ``pcl``.
It is complete enough to verify the block from, and the reference model in
``model/pcl_model.py`` follows it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - 
     - south
     - Core clock, 889 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - Core reset, active low
   * - ``pclk``
     - in
     - 1
     - 
     - south
     - APB clock, 5 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - south
     - APB reset, active low
   * - ``key_valid``, ``key_ready``
     - in, out
     - 1, 1
     - ``clk``
     - west
     - Key link handshake
   * - ``key_tuple``
     - in
     - 104
     - ``clk``
     - west
     - IPv4 5-tuple
   * - ``key_handle``
     - in
     - 16
     - ``clk``
     - west
     - Packet handle, returned with the result
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1, 1
     - ``clk``
     - east
     - Result link handshake
   * - ``res_data``
     - out
     - 32
     - ``clk``
     - east
     - Result word
   * - ``hdr_in_data``, ``hdr_in_ctrl``
     - in
     - 512, 8
     - ``clk``
     - west
     - Header bus from the parser
   * - ``hdr_out_data``, ``hdr_out_ctrl``
     - out
     - 512, 8
     - ``clk``
     - east
     - Header bus to the editor
   * - ``apb_*``
     - 
     - 
     - ``pclk``
     - south
     - APB4 completer, 18-bit byte address, 32-bit data
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - Bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - 
     - south
     - Scan shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - 
     - south
     - Scan chains (15 on ``clk``, one on ``pclk``); ``scan_out`` is 0 in the RTL

Hold ``test_mode`` and ``scan_en`` at 0 in functional operation.

Key link
--------

A key is transferred on a rising edge of ``clk`` where ``key_valid`` and
``key_ready`` are both 1. ``key_ready`` comes from a register, gated with the
core reset, and does not depend on ``key_valid`` in the same cycle. Once you
assert ``key_valid`` you must hold it and the key stable until the transfer.

.. list-table:: ``key_tuple``
   :header-rows: 1

   * - Bits
     - Field
   * - 103:72
     - Source address
   * - 71:40
     - Destination address
   * - 39:24
     - Source port
   * - 23:8
     - Destination port
   * - 7:0
     - Protocol

The block starts at most one key every two cycles, so ``key_ready`` is high
in about half of the cycles at the full rate. It is low while the key queue
holds two keys, which happens when no key context is free or a field-table
access holds the queue, and from the cycle after a write of
``CTRL.KEY_ENABLE`` = 0 until that bit is set again.

Result link
-----------

Results leave in the order in which their keys were transferred. ``res_valid``
comes from a register, gated with the core reset. Once it is 1 it stays 1,
with ``res_data`` stable, until a cycle in which ``res_ready`` is 1. You may
hold ``res_ready`` low for any time. The block then takes 28 keys (24 in its
contexts, two results in the result buffer and two keys in the key queue),
stops accepting keys, and loses nothing.

.. list-table:: ``res_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 31:16
     - Handle of the key
   * - 15:2
     - Rule ID of the best final hit, 0 on a miss
   * - 1
     - Hit
   * - 0
     - Overflow

Header bus
----------

``hdr_out_data`` and ``hdr_out_ctrl`` equal ``hdr_in_data`` and
``hdr_in_ctrl`` of exactly two ``clk`` edges earlier. The bus is registered in
every cycle, has no reset and no clock gate, and keeps passing while either
reset is asserted. It is undefined for the first two cycles after power-up.

Classification
--------------

Field engines
~~~~~~~~~~~~~

Four engines take a 32-bit field each: source address, destination address,
source port and destination port. A port enters as ``{port, 16'h0000}``, so
that its top byte is port bits 15:8 and its low byte is field bits 23:16.
Each engine looks its field up in three tables.

1. The index entry of the field's top byte (``field[31:24]``) is read. Only
   its word 0 is used.

   .. list-table:: Index word 0
      :header-rows: 1

      * - Bits
        - Field
      * - 1:0
        - Mode: 0 direct, 1 one row, 2 two rows, 3 four rows
      * - 7:2
        - First bucket row
      * - 15:8
        - Split 1, or the interval number in direct mode
      * - 23:16
        - Split 2
      * - 31:24
        - Split 3

   Let ``b = field[23:16]``. In direct mode the interval number is bits 15:8,
   and no bucket row is read. Otherwise the bucket row is the first row plus
   an offset, modulo 64. The offset is 0 for one row, ``(b >= split1)`` for
   two rows, and ``(b >= split1) + (b >= split2) + (b >= split3)`` for four
   rows. Word 1 of an index entry is stored for software and not read.

2. The bucket row holds up to ten boundaries.

   .. list-table:: Bucket row (256 bits)
      :header-rows: 1

      * - Bits
        - Field
      * - 24i+23:24i
        - Boundary i, for i from 0 to 9
      * - 243:240
        - Count
      * - 251:244
        - Base
      * - 255:252
        - Not used

   The interval number is ``(base + n) mod 256``, where ``n`` counts the
   boundaries ``i < min(count, 10)`` with ``boundary_i <= field[23:0]``.
   Sorting the boundaries is a software convention and does not change the
   result.

3. The label-set entry of the interval number is read.

   .. list-table:: Label-set entry (64 bits)
      :header-rows: 1

      * - Bits
        - Field
      * - 12i+11:12i
        - Label i, for i from 0 to 3
      * - 50:48
        - Count
      * - 51
        - Overflow flag
      * - 63:52
        - Not used

   An address engine uses labels 0 to ``min(count, 4) - 1`` and reports
   overflow when the flag is set or the count is over 4. A port engine uses
   labels 0 to ``min(count, 2) - 1`` and reports overflow when the flag is set
   or the count is over 2.

Protocol match
~~~~~~~~~~~~~~

Sixteen entries are held in registers. Entry i matches when it is valid and
``((protocol ^ value) & mask) == 0``. The lowest matching entry gives the
12-bit protocol label. When no entry matches, the key issues no final probes
and its result is a miss. After a core reset every entry is invalid.

Probes
~~~~~~

A probe is a kind and a 36-bit key. Stage 1 crosses the label sets.

.. list-table::
   :header-rows: 1

   * - Kind
     - Probe
     - Key bits 35:24
     - Key bits 23:12
     - Key bits 11:0
     - Combination number
   * - 01
     - Address pair
     - Source address label i
     - Destination address label j
     - 0
     - 4i + j
   * - 10
     - Port pair
     - Source port label i
     - Destination port label j
     - 0
     - 2i + j
   * - 11
     - Final rule
     - Address-pair label
     - Port-pair label
     - Protocol label
     - 

Every address pair and every port pair is probed, so a key issues up to 16
address-pair probes and up to 4 port-pair probes. The result of a stage-1 hit
is a pair label, the low 12 bits of the entry's result field. If more than
four address pairs hit, the four with the highest priority are kept, the lower
combination number winning a tie, and the key's overflow bit is set. Stage 2
probes every kept address-pair hit with every port-pair hit and the protocol
label, so a key issues at most 16 final probes and 36 probes in all. A key
with no address-pair hit, no port-pair hit or no protocol match issues no
final probes.

The key's result is the final hit with the highest priority, the lower rule
ID winning a tie. With no final hit the result is a miss with rule ID 0. The
overflow bit is the OR of the four engines' overflow and the address-pair
overflow, and is reported on hits and misses alike.

Bank lookup
~~~~~~~~~~~

A probe is looked up in one row of one of twelve banks. Let ``x`` be the 38
bits ``{kind, key}``, with bit 0 the key's bit 0 and bit 37 the kind's bit 1.
The hash ``h`` is the 24-bit XOR of the constants ``Q[i]`` of every bit
``x[i]`` that is 1. The row is ``h[23:16]`` and the bank is
``(h[15:0] * 12) >> 16``.

.. list-table:: Hash constants Q[i] (hexadecimal)
   :header-rows: 1

   * - i
     - +0
     - +1
     - +2
     - +3
     - +4
     - +5
     - +6
     - +7
   * - 0
     - 24B63A
     - 9A74AB
     - E1B3AC
     - 174626
     - ADBBAF
     - D75123
     - 94501A
     - 751A71
   * - 8
     - 573F6C
     - EA7191
     - D2EA5D
     - B4CF31
     - 0F4E18
     - 43C23E
     - 8A56BC
     - E1F2D2
   * - 16
     - C01FEF
     - 8CA751
     - BBE422
     - CDF49D
     - 95B972
     - C0494F
     - DFC4DB
     - D703D9
   * - 24
     - 219E6F
     - 680239
     - CD666E
     - 1E9EAE
     - A30B2B
     - 0D22C8
     - DFD022
     - A31F2F
   * - 32
     - 9E740C
     - E04DE3
     - DE38ED
     - B9938C
     - CB9168
     - 3DB87B
     - 
     - 

A bank row holds two 64-bit entries, entry 0 in bits 63:0 and entry 1 in
bits 127:64.

.. list-table:: Bank entry (64 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - Kind, 00 for an empty entry
   * - 61:26
     - Key
   * - 25:12
     - Result: a pair label in bits 11:0, or a rule ID
   * - 11:0
     - Priority

An entry hits when its kind and key equal the probe's. When both entries of
the row hit, the one with the higher priority is taken, then the lower result,
then entry 0. A larger priority wins everywhere.

Repeated keys and repeated pairs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block skips probes whose answer it already has or is about to have. It
compares each new key with the last four keys that it admitted and that have
not retired when the new key is admitted, so a key whose leader has just
retired issues its own probes. The address part of a key is its two address label
sets (labels, counts and overflow flags), and its port part is its two port
label sets. A key whose address part equals that of such a key issues no
address-pair probes and takes that key's address-pair hits. The port part is
treated alike. A key whose address part, port part and protocol label all
equal those of such a key issues no probes at all and takes that key's hit,
rule ID and overflow bit, with its own handle.

These shortcuts change only the rate and never the result, with one
exception. A write to any bank marks every key then in the scheduler as not
to be followed, so that a key accepted after the write's ``apb_pready`` sees
only the new table. ``CTRL.MERGE_DISABLE`` turns the shortcuts off.

Latency
~~~~~~~

Every probe takes exactly four cycles from its port's issue register to its
return, whichever bank it reads, so returns never collide at a port. With the
block idle, a key with one label in each engine, a protocol match, an
address-pair hit and a port-pair hit issues three probes. If all three go to
one bank, ``res_valid`` rises ``F = 24`` cycles plus twice the round trip
after the edge that transferred the key, that is 32 cycles. This ``F``
includes one cycle for the two stage-1 probes that share the bank, and one
register between the slot's combined result and its context, which the
placed timing of the slow corner called for.

Configuration
-------------

APB transfers
~~~~~~~~~~~~~

The completer follows APB4. It starts an access in the setup cycle on
``apb_psel`` and does not read ``apb_penable``. ``apb_pprot`` is ignored,
``apb_paddr[1:0]`` is ignored, and ``apb_pstrb`` selects the bytes that a write changes. Each write
is a read-modify-write of one 32-bit word. An access to the core's address
space is passed to ``clk`` through a request and acknowledge handshake and
takes at most 8 ``pclk`` cycles, its setup cycle and its completing cycle
included, with ``apb_pready`` low until it completes.
An access to an unmapped address completes in its first access cycle with
``apb_pslverr`` set, and changes nothing.

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Contents
   * - 0x00000
     - ``IDSTAT``, in the ``pclk`` domain
   * - 0x00004 to 0x0002F
     - Control, status and counters
   * - 0x00100 to 0x0017F
     - Protocol entries, two words each
   * - 0x10000 to 0x1BFFF
     - Banks 0 to 11, 4 KB each: row ``r`` word ``w`` at ``+16r + 4w``
   * - 0x20000 to 0x27FFF
     - Field engines 0 to 3, 8 KB each, in the order source address,
       destination address, source port, destination port
   * - any other
     - Unmapped

A bank row's word ``w`` is bits ``32w+31:32w``. Entry ``e`` is therefore words
``2e`` (key bits 5:0 in 31:26, result, priority) and ``2e+1`` (kind in 31:30,
key bits 35:6 in 29:0). Clear an entry's word ``2e+1`` first and write it
last, since only single words are atomic.

.. list-table:: Field engine tables
   :header-rows: 1

   * - Offset
     - Table
     - Entry
   * - 0x0000 to 0x07FF
     - Index, 256 entries
     - byte ``8t + 4w``, word ``w`` of 2
   * - 0x0800 to 0x0FFF
     - Bucket, 64 rows
     - byte ``32r + 4w``, word ``w`` of 8
   * - 0x1000 to 0x17FF
     - Label set, 256 entries
     - byte ``8i + 4w``, word ``w`` of 2
   * - 0x1800 to 0x1FFF
     - Unmapped
     - 

Change a field table without exposing a half-written state. Write new bucket
rows and label sets into rows and intervals that no index entry selects, then
switch the top byte over with one write of its index word 0.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Access
     - Function
   * - 0x000
     - ``IDSTAT``
     - 31:16, 11:8, 0
     - 0xC1A5, ``PROBE_PORTS``, 
     - RO
     - Identification, probe ports, and 1 while the core is in reset
   * - 0x004
     - ``CTRL``
     - 0, 1
     - 1, 0
     - RW
     - ``KEY_ENABLE``: keys are accepted. ``MERGE_DISABLE``: no key skips probes
   * - 0x008
     - ``CONTEXTS``
     - 4:0, 12:8
     - 0, 0
     - RO, write clears peak
     - Contexts in use now, and the peak since the last write
   * - 0x010
     - ``KEYS``
     - 31:0
     - 0
     - RW, write clears
     - Keys accepted
   * - 0x014
     - ``RESULTS``
     - 31:0
     - 0
     - RW, write clears
     - Results sent
   * - 0x018
     - ``HITS``
     - 31:0
     - 0
     - RW, write clears
     - Results with the hit bit
   * - 0x01C
     - ``OVERFLOWS``
     - 31:0
     - 0
     - RW, write clears
     - Results with the overflow bit
   * - 0x020
     - ``FOLLOWS``
     - 31:0
     - 0
     - RW, write clears
     - Keys that issued no probes and took an earlier key's result
   * - 0x024
     - ``PROBES``
     - 31:0
     - 0
     - RW, write clears
     - Probes issued to the banks

Unlisted bits read 0 and ignore writes. Counters wrap. Any write to a counter
clears all 32 bits, and any write to ``CONTEXTS`` clears the peak, whatever
``apb_pstrb``. A write to ``IDSTAT`` changes nothing and completes without
``apb_pslverr``. Addresses 0x00C and 0x028 to 0x0FF are unmapped.

.. list-table:: Protocol entry i
   :header-rows: 1

   * - Address
     - Bits
     - Field
   * - 0x100 + 8i
     - 7:0, 15:8, 31
     - Value, mask, valid
   * - 0x104 + 8i
     - 11:0
     - Label

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Configuration access and probes on one bank
     - The access goes first. The bank is left out of the probe pick from
       three cycles before its read until its write is done, so the access
       waits for no probe. Probes issued before the write read the old row,
       later ones the new row. A key whose probes straddle the write can see
       old entries for some probes and new ones for others.
   * - Bank write and keys in the scheduler
     - Every key in the scheduler is marked as not to be followed. A key
       accepted after ``apb_pready`` of the write sees only the new table.
   * - Field-table access and keys in flight
     - The key queue issues no key while the access waits and runs. A key
       issued earlier has read the index before the write and uses the old
       index word. Index word 0 switches atomically.
   * - Protocol entry write and keys in flight
     - A key issued before ``apb_pready`` of the write may see the old or the
       new entry. A key accepted after ``apb_pready`` sees the new one.
   * - Key presented in the cycle in which ``rst_n`` falls
     - ``key_ready`` falls with ``rst_n``, without waiting for an edge, so
       the key is not transferred and the parser still holds it.
   * - APB access overlapping either reset
     - It completes with ``apb_pslverr``, also when the reset falls in its
       last cycles, except an ``IDSTAT`` access that ``rst_n`` alone
       overlaps, which answers normally. A write to a table or register is
       made in full or not at all, never in part, so a write that completes
       with ``apb_pslverr`` may have been made.
   * - APB access while the core is in reset
     - ``IDSTAT`` answers normally. Every other access completes in its first
       access cycle with ``apb_pslverr`` and changes nothing.

Resets
------

Both resets are asserted asynchronously. Each is brought into both clock
domains through its own two-flop reset synchronizer, with release synchronous.
Registers then see the reset on a clock edge, so that every register of a
domain enters reset on the same edge. Hold a reset low for at least 20 ns,
four ``pclk`` cycles, with both clocks running. Outside a reset either clock
may stop, and an access to the core waits while ``clk`` is stopped.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n``
     - Every key and result in flight is dropped, contexts, counters,
       ``CTRL`` and protocol entries take their reset values, and the core's
       end of the APB handshake is reset. ``key_ready`` and ``res_valid``
       fall at once. SRAM contents are kept. The header bus keeps passing.
       ``IDSTAT`` bit 0 reads 1. ``key_ready`` rises within 5 cycles after
       ``rst_n`` rises. Core accesses complete with ``apb_pslverr`` until
       ``IDSTAT`` bit 0 reads 0, which takes up to 4 ``pclk`` cycles after
       ``rst_n`` rises. An access that starts in the first ``pclk`` cycle
       after ``rst_n`` rises alone therefore completes with ``apb_pslverr``.
   * - ``presetn``
     - The APB completer and both ends of the handshake are reset, and an
       access in progress completes with ``apb_pslverr``. Keys keep flowing.
       An access that starts after ``presetn`` rises but before the completer
       leaves reset, up to 3 ``pclk`` cycles later, waits with
       ``apb_pready`` low until it does, then runs normally. When ``rst_n``
       rose with ``presetn``, that access either completes with
       ``apb_pslverr`` and changes nothing, or runs normally.

In ``test_mode`` the reset synchronizers are bypassed and both resets act
directly from their ports.
