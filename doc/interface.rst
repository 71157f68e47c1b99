======================
Guahayona-CE interface
======================

Guahayona-CE has one clock, ``clk``, and one synchronous active-low reset, ``rst_n``.
Every port is sampled or driven on the rising edge of ``clk``.
This note gives what can be seen at the ports and in the registers, with the outcome wherever two requests meet on one address or resource.
``LANES`` is 96 in this design, and the figures below use that value.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - south, southwest corner
     - clock, 1.0 GHz or, in the 1,200 MHz grade, 1.2 GHz
   * - ``rst_n``
     - in
     - 1
     - south
     - synchronous reset, active low
   * - ``smp_valid``
     - in
     - 1
     - south
     - a sample of all twelve channels is on ``smp_data``
   * - ``smp_frame``
     - in
     - 1
     - south
     - this sample is the first of a burst (only with ``smp_valid``)
   * - ``smp_data``
     - in
     - 192
     - south
     - channel c on bits 16c+15 to 16c, I in the upper byte, Q in the lower, both two's complement
   * - ``cfg_in_valid``, ``cfg_in_first``, ``cfg_in_data``
     - in
     - 1, 1, 32
     - west
     - configuration word from the west neighbor; ``first`` marks a header
   * - ``cfg_in_ready``
     - out
     - 1
     - west
     - the configuration in-stage has room
   * - ``cfg_out_valid``, ``cfg_out_first``, ``cfg_out_data``
     - out
     - 1, 1, 32
     - east
     - configuration word to the east neighbor; ``first`` is low while ``valid`` is low
   * - ``cfg_out_ready``
     - in
     - 1
     - east
     - the east neighbor takes the word
   * - ``res_in_valid``, ``res_in_data``
     - in
     - 1, 64
     - west
     - result word from the west neighbor
   * - ``res_in_ready``
     - out
     - 1
     - west
     - the result in-stage has room
   * - ``res_out_valid``, ``res_out_data``
     - out
     - 1, 64
     - east
     - result word to the east neighbor
   * - ``res_out_ready``
     - in
     - 1
     - east
     - the east neighbor takes the word
   * - ``strap_id``
     - in
     - 4
     - north
     - instance number, static; 0 is the west end of the row
   * - ``scan_en``
     - in
     - 1
     - north
     - scan shift enable, held 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - north
     - scan chain ends

A transfer on either chain takes place in a cycle in which valid and ready are both high.
A sender keeps valid, first and data steady until the transfer.
``cfg_out_first`` is low in every cycle in which ``cfg_out_valid`` is low, so the east neighbor's ``cfg_in_first`` is known from the first cycle of internal reset on.
``cfg_out_data`` and ``res_out_data`` are free while their valid is low.
Ready may rise and fall in any cycle and does not wait for valid.
``cfg_in_ready`` and ``res_in_ready`` mean only that the in-stage has room.

Reset
=====

``rst_n`` is registered twice at the pin, and the registered copy resets all control state synchronously.
The minimum reset is 16 cycles of ``rst_n`` low.
It covers the two reset registers, the command pipeline to the lanes and the scaler pipeline, each of which is cleared in one cycle of internal reset, with margin.

While the internal reset is active:

- ``cfg_in_ready`` and ``res_in_ready`` are low, so no transfer is taken.
- ``cfg_out_valid``, ``cfg_out_first`` and ``res_out_valid`` are low.
- Samples are ignored.

Internal reset follows ``rst_n`` two cycles late.
The rule for ``cfg_out_first`` holds from release 1.1.
Release 1.0 showed the flag of the last word sent, which is unknown until the first word after reset.
``cfg_in_ready`` and ``res_in_ready`` are high at most three cycles after the first rising edge that samples ``rst_n`` high, and a transfer in that first cycle is taken.

Reset clears the registers to the values in the register table, the counters, the burst number, every valid bit in the chains and pipelines, the packet parser, the capture and the sequencer.
Words held in the chains are lost.
The SRAMs keep their contents, so the training sequences survive a reset.
A training group whose last payload word is taken at ``cfg_in`` at or before the first edge that samples ``rst_n`` low is acted on as usual, when nothing stops the chain ahead of it.
A group whose last payload word is taken at the next edge is lost.
Taps of an estimate that had not left are lost.

After reset no packet is open, so configuration words are discarded, without being forwarded, until a header arrives (see Configuration packets).

Sample input
============

A burst is 1,024 samples.
With ``CONTROL.enable`` set and ``STATUS.capture_busy`` clear, a sample with ``smp_valid`` and ``smp_frame`` both high starts a capture and is sample 0 of the burst.
The next 1,023 samples with ``smp_valid`` high are samples 1 to 1,023.
Cycles with ``smp_valid`` low are gaps and are skipped, of any length.
``smp_frame`` without ``smp_valid`` has no effect.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - frame start with ``CONTROL.enable`` clear
     - the flag is ignored and nothing is counted; inside a capture the sample is taken as the next sample of the burst
   * - with ``CONTROL.enable`` set, frame start during capture
     - the sample is taken as the next sample of the current burst; ``OVERRUN_COUNT`` rises by one and ``STATUS.overrun_seen`` is set
   * - with ``CONTROL.enable`` set, frame start after capture, while the estimate still reads the capture memories
     - ignored, with the sample; ``OVERRUN_COUNT`` rises and ``STATUS.overrun_seen`` is set
   * - samples with ``smp_valid`` and no burst open
     - ignored
   * - frame start during internal reset
     - ignored, not counted

``STATUS.capture_busy`` rises with an accepted frame start and falls once the sequencer has issued the last accumulate command of that burst's estimate.
The edges at which a frame start sees ``CONTROL.enable`` and ``STATUS.capture_busy``, at which ``capture_busy`` rises and falls and at which an overrun is counted are given in the specification (Release 2.3, Cycles at the ports).
Capture of the next burst can overlap the final drain of the previous estimate.

Each accepted frame start takes the current burst number (``BURST``, reset to 0) and then increments it, wrapping at 16.
The taps of that burst carry this number.

Estimate
========

An estimate starts when a capture is complete and the previous estimate's last tap has been written to tap memory.
Tap memory holds the taps of at most two estimates, so with small ``MODE`` settings and a held result chain an estimate also waits until the result chain has taken the oldest estimate's last tap.
The result chain takes a local word into its center register, so when such an estimate starts up to three of the oldest estimate's taps can still wait in the center register and the out-stage, short of ``res_out``.
At that moment ``SHIFT`` and ``MODE`` are copied to shadow registers, which the estimate uses throughout.
The edge of the copy, from which on a write counts only for the next estimate, and the edge at which each tap leaves ``res_out`` are given in the specification (Release 2.3, Cycles at the ports).
The wait for the previous estimate's last tap matters when the result chain is held, because the final drain then stalls and must still use the old shift.

For each received channel r from 0 to ``MODE.rx_last``, each transmit channel t from 0 to ``MODE.tx_last`` and each lag k from 0 to 191 the estimate computes

   C[r][t][k] = sum over n = 0..1023 of rx_r[(n + k) mod 1024] x conj(train_t[n])

where rx_r[n] = I + jQ of sample n of channel r, and train_t[n] = a + jb with a and b in {+1, -1} from the training memory.
The sum is exact in 20 bits for I and for Q.
Each tap is then scaled:

   y = saturate16((C + 2^(s-1)) >> s)  for s > 0, and y = saturate16(C) for s = 0

where s is the shadowed ``SHIFT``, ``>>`` is an arithmetic shift (rounding half up), and saturate16 clamps to -32,768 and 32,767.
I and Q are scaled apart.

The estimate runs in passes of one transmit channel and one lag block of 96 lags.
A pass takes 96 + 1,024 cycles, so a received channel with all twelve transmit channels takes 12 x 2 x 1,120 = 26,880 cycles when the result chain keeps up.
A full estimate of twelve received channels takes 322,560 cycles, plus a final drain of 96 cycles and the scaler and tap pipeline.

Taps leave in this order: received channel ascending, then transmit channel ascending, then lag block ascending, and within a lag block from lag 96b+95 down to 96b.
Tap memory holds 576 words of four taps, which is one received channel at full size.
The sequencer stalls, and the estimate slows, only when the next tap write would overwrite a word that has not yet been read out for the result chain.
No tap is lost or reordered by a stall.

Training memory
===============

Transmit channel t occupies words 16t to 16t+15 of the 256-word training memory.
Symbol n of channel t is in word 16t + n/64 (integer division), at bits 2m+1 and 2m with m = n mod 64.
Bit 2m is the sign of a (0 for +1, 1 for -1) and bit 2m+1 the sign of b.
Words 192 to 255 can be written and read but are not used.

The training memory is written only by configuration.
A training word written while ``STATUS.capture_busy`` or ``STATUS.computing`` is set is discarded and sets ``STATUS.train_error``.
A training write that meets an accepted frame start is ordered by the cycles in which the two are taken at the ports.
A training word whose last payload word is taken at ``cfg_in`` at least one cycle before the frame start is taken on ``smp_valid`` and ``smp_frame`` is kept, and that burst's estimate uses it.
A word whose last payload word is taken in the same cycle as the frame start, or later, is discarded and sets ``STATUS.train_error``.
This holds when nothing stops the configuration chain ahead of the write, because a waiting read reply or a held forward path delays the cycle in which the write is acted on.

Configuration packets
=====================

A packet is a header word (``cfg_in_first`` high) followed by ``count`` payload words (``first`` low).

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - 31:28
     - instance; 15 is broadcast
   * - 27:24
     - opcode
   * - 23:16
     - count, the number of payload words (0 to 255)
   * - 15:0
     - address

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Action
   * - 1
     - register write
     - payload word i is written to register (address + i) mod 2^16
   * - 2
     - register read
     - one read reply of the register at address; payload words, if any, are taken and ignored
   * - 3
     - training write
     - payload words are gathered four at a time into 128-bit words, the first word of a group at bits 31:0; group g is written to training word address + g (address bits 7:0); a last group of fewer than four words is discarded
   * - 4
     - training read
     - four read replies of training word address (bits 7:0), part 0 (bits 31:0) first
   * - others
     - none
     - the packet is taken and ignored

An instance consumes a packet whose instance field equals ``strap_id`` and forwards every other packet, header and payload, unchanged and in order.
A broadcast packet is both consumed and forwarded.
Straps 0 to 14 give an instance an address of its own.
An instance strapped to 15 has none, so it consumes broadcast packets only, each once, and forwards every packet.
Its read replies and tap words carry instance 15.

A header that arrives while a packet is still open ends that packet.
For a packet that this instance consumes:

- register writes already made stay, and so do training words already written;
- a partly gathered training word is discarded;
- ``DROP_COUNT`` rises by one and ``STATUS.drop_seen`` is set.

A forwarded packet cut this way is forwarded as far as it came, and the instance that consumes it counts the drop.
The new header then opens its own packet.

A register or training read with payload still due is cut the same way, whether its reply has left or still waits.
From the read's header until its reply has left for the result chain no later word is acted on, so the cutting header waits behind the reply, and a write that it opens never shows in that reply.
A read with no payload is complete at its header, so a header behind it is no cut.

A word with ``first`` low that arrives with no packet open is discarded and not forwarded; ``DROP_COUNT`` rises by one and ``STATUS.drop_seen`` is set.
This covers the words that follow a reset, and payload whose header was lost in a neighbor's reset, so such words can never be taken as part of another packet.

Words of one packet keep their order through an instance.
A register write takes effect before any later word of the chain is acted on, so a read behind a write returns the written value.

Registers
=========

Addresses are in 32-bit registers.
Unused bits read as 0, writes to read-only registers and unknown addresses are ignored, and reads of unknown addresses return 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
   * - 0x0000
     - ``ID``
     - read
     - 3:0 ``strap_id``; 15:8 lane count (96); 23:16 ``revision``, 0 up to release 2.2 and 1 from release 2.3
     - 
   * - 0x0001
     - ``CONTROL``
     - read, write
     - 0 ``enable``: frame starts are accepted
     - 0
   * - 0x0002
     - ``SHIFT``
     - read, write
     - 3:0 right shift s of the scaler
     - 0
   * - 0x0003
     - ``MODE``
     - read, write
     - 3:0 ``rx_last``, last received channel; 7:4 ``tx_last``, last transmit channel; a value over 11 is stored, and reads back, as 11
     - 0xBB
   * - 0x0004
     - ``STATUS``
     - read, write 1 to clear bits 11:8
     - 0 ``capture_busy``; 1 ``computing``; 2 ``taps_pending``; 8 ``drop_seen``; 9 ``train_error``; 10 ``overrun_seen``; 11 ``saturation_seen``, from release 2.3 (reads 0 before)
     - 0
   * - 0x0005
     - ``DROP_COUNT``
     - read, any write clears
     - 15:0, saturates at 0xFFFF
     - 0
   * - 0x0006
     - ``OVERRUN_COUNT``
     - read, any write clears
     - 15:0, saturates at 0xFFFF
     - 0
   * - 0x0007
     - ``BURST``
     - read
     - 3:0 burst number that the next accepted frame start takes
     - 0

``STATUS.computing`` is set from the start of an estimate until its last tap is written to tap memory.
``STATUS.taps_pending`` is set while tap memory or the drain buffer holds taps that have not yet been handed to the result chain.
From release 2.3 ``STATUS.saturation_seen`` is set when the scaler writes a tap whose I or Q was clamped by saturate16 (see Estimate).
A tap that lands exactly on 32,767 or -32,768 is not clamped.
The bit tells the host that ``SHIFT`` is too small for the channel, and the cycle in which a given tap sets it is given in the specification (Release 2.3).
A counter increment and a clearing write in the same cycle leave the counter at 0.
A sticky bit that is set and cleared in the same cycle stays set.

Result words
============

.. list-table:: Tap word
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - kind = 0
   * - 61:58
     - instance (``strap_id``)
   * - 57:54
     - burst number
   * - 53:50
     - received channel
   * - 49:46
     - transmit channel
   * - 45:38
     - lag (tap index, 0 to 191)
   * - 37:32
     - 0
   * - 31:16
     - I
   * - 15:0
     - Q

.. list-table:: Read reply
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - kind = 1 for a register, 2 for training memory
   * - 61:58
     - instance (``strap_id``)
   * - 57:50
     - 0
   * - 49:48
     - part (training: 0 to 3; register: 0)
   * - 47:32
     - address from the header
   * - 31:0
     - data

Kind 3 is not produced.

Result chain
============

Words from ``res_in`` are forwarded unchanged and in order.
Local words (read replies and taps) join them at the center of the block, one word a cycle.
When both an upstream and a local word wait, the choice is weighted round-robin: after each local word up to ``strap_id`` upstream words go first, then a local word.
After reset the count starts as if a local word had just left.
With ``strap_id`` 0 a waiting local word always goes first.
A side with nothing waiting never holds up the other.
Among local words, a read reply goes before a tap word.
When ``res_out_ready`` is low the words wait; taps back up into tap memory and then stall the sequencer, and read replies back up into the configuration chain, whose ``cfg_in_ready`` then falls once its buffers are full.

Chain timing
============

Each chain has exactly three registers from port to port: the in-stage at the west edge, one register at the center and the out-stage at the east edge.
A word taken at ``cfg_in`` (or ``res_in``) in cycle n is on ``cfg_out`` (or ``res_out``) in cycle n + 3 when the path ahead is free.
Each in-stage and out-stage is a two-entry skid buffer, so its ready comes from a register, and a held word adds no cycle once the path flows again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Meaning
     - Limit
   * - ``rx_channel_cycles``
     - cycles between the first tap words of received channels r and r+1, with ``res_out_ready`` always high
     - 26,880
   * - ``cfg_pass_cycles``
     - cycles from a word taken on ``cfg_in`` to the same word valid on ``cfg_out``, path free
     - 3
   * - ``res_pass_cycles``
     - the same for the result chain
     - 3

Outcomes where requests meet
============================

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - training write while ``capture_busy`` or ``computing``
     - discarded, ``STATUS.train_error`` set
   * - training read while the estimate reads the training memory
     - the estimate goes first; the read waits for a free cycle and returns the memory's contents
   * - frame start while busy, or in mid-capture
     - see Sample input
   * - gaps in ``smp_valid``
     - skipped; the burst is the next 1,024 valid samples
   * - header in mid-packet
     - see Configuration packets
   * - broadcast
     - consumed by every instance and forwarded to the end of the row; each instance replies to a broadcast read, an instance strapped to 15 once
   * - training write and frame start in one cycle
     - see Training memory; kept only if its last word is taken at ``cfg_in`` before the frame start, else discarded with ``STATUS.train_error``
   * - header while a read reply waits
     - the header waits behind the reply, which a write behind it never changes; a read with payload still due counts as cut
   * - read reply while ``res_out_ready`` is low
     - the reply waits; the configuration chain stops behind it and ``cfg_in_ready`` falls; nothing is lost
   * - tap write and drain read on one tap SRAM in one cycle
     - the write goes first and the read takes the next free cycle; not visible at the ports except as timing
   * - tap memory full of words not yet read out
     - the sequencer stalls until a word is read; the taps are unchanged
   * - register write and estimate start in one cycle
     - the estimate takes the old value
   * - counter increment and clearing write in one cycle
     - counter reads 0
   * - tap that clamps and a write of 1 to ``STATUS`` bit 11 taking effect in one cycle (release 2.3)
     - ``STATUS.saturation_seen`` stays set
   * - reset alone in mid-traffic
     - see Reset; the first transfer after reset is taken, and configuration words before the next header are discarded
