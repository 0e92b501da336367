====================================
Write formatter: ports and registers
====================================

A host drives the write formatter through one 64-bit AXI4-Stream ingress and reads answers on a 32-bit
return stream, both on the west edge. The PHY takes two slots per track and one forwarded clock per
partition on the east edge. The function behind these ports is in the plan, and rules given there
are referred to and not repeated.

Top-level ports
===============

.. list-table::
   :header-rows: 1
   :widths: 26 7 8 17 42

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``s_axis_tdata``
     - in
     - 64
     - ``host_clk``
     - data beat or configuration request
   * - ``s_axis_tdest``
     - in
     - 4
     - ``host_clk``
     - track 0 to 15
   * - ``s_axis_tuser``
     - in
     - 1
     - ``host_clk``
     - 1 for a configuration beat
   * - ``s_axis_tlast``
     - in
     - 1
     - ``host_clk``
     - end of a configuration packet, ignored on data beats
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``host_clk``
     - beat offered
   * - ``s_axis_tready``
     - out
     - 1
     - ``host_clk``
     - beat taken, registered behind a skid buffer
   * - ``m_axis_tdata``
     - out
     - 32
     - ``host_clk``
     - read answer
   * - ``m_axis_tlast``
     - out
     - 1
     - ``host_clk``
     - copy of the read beat's ``TLAST``
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``host_clk``
     - answer offered
   * - ``m_axis_tready``
     - in
     - 1
     - ``host_clk``
     - answer taken
   * - ``phy0_slot`` to ``phy3_slot``
     - out
     - 56
     - ``phyK_fwd_clk``
     - slots of tracks 4k to 4k+3
   * - ``phy0_fwd_clk`` to ``phy3_fwd_clk``
     - out
     - 1
     -
     - forwarded write clock of partition k
   * - ``host_clk``
     - in
     - 1
     -
     - 125 MHz host clock
   * - ``wclk_a``, ``wclk_b``
     - in
     - 1
     -
     - 137.5 MHz (150 MHz from release 3.0) and 100 MHz write clocks
   * - ``scan_clk``
     - in
     - 1
     -
     - 25 MHz tester clock
   * - ``host_rst_n``, ``wclk_rst_n``
     - in
     - 1
     - asynchronous
     - resets, active low
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - static, ``scan_clk``
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 25
     - ``scan_clk``
     - scan chains

``scan_in[5k+i]`` and ``scan_out[5k+i]`` (k from 0 to 3, i from 0 to 4) are chain i of partition k, and
bits 20 to 24 are the top's own five chains: two on the host clock tree, one on the muxed write-clock tree and one on
each source-clock side of the glitch-free mux. Each chain stays on one clock tree, so no chain needs a
lockup latch. In the RTL every ``scan_out`` bit is tied to 0, because the chains are
stitched after synthesis.

Slot format
-----------

Slot s of local track j is ``{valid, position[5:0]}`` at bits ``[14j + 7s +: 7]`` of ``phyK_slot``, for
track 4k+j. Slot 0 holds the earlier transition of the cycle. Position p places the transition p/64 of a
write-clock period after the start of the cycle to which the slot belongs. An unused slot has valid 0 and
position 0. Slots change with the rising edge of the write clock and are valid from 1.6 ns before to 0.8 ns
after each rising edge of the forwarded clock at the pins. A cell taken from the bit buffer reaches the
pins 6 write-clock cycles later in releases 1.0 to 2.0, and 7 from release 3.0 on, release 4.0 included,
plus its track's trim, on every track alike.

Partition ports
===============

``track_partition`` has the parameter ``PRECOMP_ENTRIES`` (default 64, a power of two from 16 to 64), which
the top never overrides. Its ports are on the west edge unless noted.

.. list-table::
   :header-rows: 1
   :widths: 22 7 8 17 46

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``in_valid``
     - in
     - 1
     - ``host_clk``
     - one 64-bit beat for local track ``in_track``
   * - ``in_track``
     - in
     - 2
     - ``host_clk``
     - local track
   * - ``in_data``
     - in
     - 64
     - ``host_clk``
     - beat, bit 0 first on tape
   * - ``in_ready``
     - out
     - 4
     - ``host_clk``
     - registered, per track, room for every beat that the top's pipeline can still deliver. High while
       the track holds at most 252 words (508 in release 4.0), counting both words of a beat from the
       cycle in which it arrives.
   * - ``cfg_valid``
     - in
     - 1
     - ``host_clk``
     - one-cycle request
   * - ``cfg_write``
     - in
     - 1
     - ``host_clk``
     - 1 write, 0 read
   * - ``cfg_track``
     - in
     - 2
     - ``host_clk``
     - local track
   * - ``cfg_address``
     - in
     - 8
     - ``host_clk``
     - track register address
   * - ``cfg_wdata``
     - in
     - 32
     - ``host_clk``
     - write data
   * - ``cfg_rdata``
     - out
     - 32
     - ``host_clk``
     - registered, valid in the cycle after a read's ``cfg_valid``, held until the next read
   * - ``seq_ratio``
     - in
     - 20
     - ``wclk``
     - ratio, 4.16 unsigned, 0 while stopped resets the phase
   * - ``seq_band``
     - in
     - 1
     - ``wclk``
     - 0 band A, 1 band B
   * - ``seq_run``
     - in
     - 1
     - ``wclk``
     - grid runs
   * - ``track_primed``
     - out
     - 4
     - ``wclk``
     - registered, FIFO holds at least 16 words
   * - ``track_low``
     - out
     - 4
     - ``wclk``
     - registered, FIFO holds fewer than 4 words
   * - ``phy_slot``
     - out
     - 56
     - ``phy_fwd_clk``
     - east edge, output register (stage 5), format as above
   * - ``phy_fwd_clk``
     - out
     - 1
     -
     - east edge, ``wclk`` inverted
   * - ``host_clk``, ``wclk``
     - in
     - 1
     -
     - clocks
   * - ``host_rst_n``, ``wclk_rst_n``
     - in
     - 1
     - asynchronous
     - raw resets, synchronized inside the partition
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     -
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5
     - ``scan_clk``
     - scan chains

The top connects ``phyK_slot`` and ``phyK_fwd_clk`` to partition k through port buffers only. The top
sends at most one beat per local track every second cycle, and forwards only the configuration writes that
the parser has allowed. A data beat and a configuration request may arrive in the same cycle, because they
use different resources.

Ingress stream
==============

The parser takes beats in stream order, at most one per host cycle.

Data beat (``TUSER`` = 0)
   64 data bits for track ``TDEST``. ``TDATA[31:0]`` is written to the FIFO first and ``TDATA[63:32]`` in
   the next host cycle. ``TDATA[0]`` is the first cell on tape and ``TDATA[63]`` the last. A data bit of 1
   is written as a transition.

Configuration beat (``TUSER`` = 1)
   One request per beat.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - ``TDATA[63]``
     - 1 write, 0 read
   * - ``TDATA[40]``
     - 0 track register of track ``TDEST``, 1 global register (``TDEST`` ignored)
   * - ``TDATA[39:32]``
     - address
   * - ``TDATA[31:0]``
     - write data, ignored on reads

All other bits are ignored. A configuration packet is the configuration beats up to and including one with
``TLAST`` set.

Every read returns exactly one 32-bit word on ``m_axis``, in request order, with ``m_axis_tlast`` copied from
the read beat's ``TLAST``. Writes return nothing. The return FIFO holds 8 words, and a configuration packet
may carry at most 8 reads. ``m_axis_tready`` must not wait on anything that the host does on ``s_axis``.

The parser holds the beat at the head of the stream, and every beat behind it, in these cases only:

* a data beat whose track's ``in_ready`` is low
* a data beat for the track of the data beat taken in the previous cycle
* a data beat while a stop is under way (from the acceptance of the stop until ``stop_done``)
* a read while the return FIFO has no free entry
* while either reset or a FIFO flush is under way.

``s_axis_tready`` falls when the skid buffer is full, so a hold reaches the port one cycle later.

Track registers
===============

``TDEST[3:2]`` selects the partition and ``TDEST[1:0]`` the local track. Every entry resets to 0 on
``host_rst_n`` and keeps its value through ``wclk_rst_n`` alone.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Address
     - Access
     - Contents
   * - ``0x00 + i``
     - R/W
     - band A offset of pattern i, ``[4:0]`` signed sixty-fourths, for i below ``PRECOMP_ENTRIES``
   * - ``0x40 + i``
     - R/W
     - band B offset of pattern i, as above
   * - ``0x80``
     - R/W
     - trim ``[4:0]``, 0 to 31 bit cells

Reads return the 5-bit value in ``[4:0]`` with zeros above, so an offset of -16 reads as ``0x10``. Write
data above bit 4 is ignored. Any other address, table entries at or above ``PRECOMP_ENTRIES`` included,
ignores writes and reads 0.

Global registers
================

.. list-table::
   :header-rows: 1
   :widths: 12 20 12 56

   * - Address
     - Name
     - Access
     - Contents and reset value
   * - ``0x00``
     - ``STATUS``
     - R, W1C
     - flags and sticky bits below
   * - ``0x01``
     - ``COMMAND``
     - W
     - ``[1:0]``: 1 start, 2 stop, 3 speed change, 0 no effect. Reads 0.
   * - ``0x02``
     - ``CHANGE_TARGET``
     - R/W
     - ``[19:0]`` target ratio, reset ``0x08000`` (0.5)
   * - ``0x03``
     - ``CHANGE_STEP``
     - R/W
     - ``[19:0]`` ratio step per interval, reset ``0x00100``
   * - ``0x04``
     - ``CHANGE_INTERVAL``
     - R/W
     - ``[15:0]`` write-clock cycles between steps, 0 counts as 1, reset 1
   * - ``0x05``
     - ``CHANGE_SWITCH``
     - R/W
     - ``[19:0]`` last ratio on the old clock, band change only, reset ``0x08000``
   * - ``0x06``
     - ``CHANGE_FIRST``
     - R/W
     - ``[19:0]`` first ratio on the new clock, band change only, reset ``0x08000``
   * - ``0x07``
     - ``CHANGE_BAND``
     - R/W
     - ``[0]`` target band, 0 A, 1 B, reset 0
   * - ``0x08``
     - ``UNDERFLOW_TRACKS``
     - R, W1C
     - ``[15:0]`` one sticky bit per track, set for each track that was low as a running grid stalled,
       reset 0. ``[31:16]`` read 0. From revision 1.1.

Any other address ignores writes and reads 0. Unused bits read 0. The change registers reset on
``host_rst_n`` and keep their values through ``wclk_rst_n`` alone.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - ``STATUS`` bit
     - Name
     - Meaning
   * - 0
     - running
     - set when a start is accepted, cleared when the stop is reported or by either reset
   * - 1
     - changing
     - set when a speed change is accepted, cleared when it is reported done or failed, or by either reset
   * - 2
     - band
     - band in use (0 A, 1 B), the synchronized ``seq_band``
   * - 3
     - stopping
     - set when a stop is accepted, cleared when it is reported or by either reset
   * - 8
     - ``write_refused``
     - sticky, a write was refused
   * - 9
     - ``change_failed``
     - sticky, the mux did not reach the new clock and the block stays in the old band
   * - 10
     - ``underflow``
     - sticky, a running grid stalled on a low track
   * - 11
     - ``command_refused``
     - sticky, a command was refused
   * - 12
     - ``stop_done``
     - sticky, a stop has drained and been reported
   * - 13
     - ``change_done``
     - sticky, a speed change is complete

Bits 0 to 3 ignore writes. Writing 1 to a sticky bit clears it, and writing 0 leaves it. When an event
sets a sticky bit in the cycle in which a write clears it, the bit stays set. Sticky bits reset on
``host_rst_n`` only.

``UNDERFLOW_TRACKS`` (revision 1.1) holds sticky bits under the same rules. Bit t is set when track t is low
(``track_low``) in the first write-clock cycle of a stall of a running grid, the cycle that sets
``underflow``. A track that goes low during a stall that another track began is not set by that stall. The
flags cross to the host clock by a toggle handshake with held data, described in the plan (Revision 1.1). A
flag reaches the register within 10 host cycles and 6 write-clock cycles of its stall, and a read before
that returns the register without it. Every bit set in ``UNDERFLOW_TRACKS`` has set ``underflow`` in the same
host cycle or earlier. Flags still on their way when either reset is asserted are lost, as an underflow
event on its way is. ``wclk_rst_n`` alone leaves the register as it is.

Commands
========

A command is judged against the flags as they stand when the parser takes its beat, after every earlier
beat has taken effect. A command beat that comes within 8 host cycles of the last accepted command waits
at the ingress until those 8 cycles have passed, because a start has no completion event and the previous
command may not yet have reached the sequencer. It is then judged as usual.
A command of 0 does nothing and is never refused.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Command
     - Refused (``command_refused``, no effect) when
     - Accepted
   * - start
     - running, or changing
     - sets running. The grid starts once every track is primed.
   * - stop
     - not running, or stopping
     - sets stopping and holds data beats. The grid drains, and ``stop_done`` clears running and stopping.
       During a change the stop is carried out once the ratio is at its goal (Requests that meet).
   * - speed change
     - changing, stopping, or any of ``CHANGE_TARGET``, ``CHANGE_SWITCH`` and ``CHANGE_FIRST`` is below
       ``0x08000``
     - sets changing and starts the sequence with the change registers' values. ``change_done`` or
       ``change_failed`` clears changing.

A change whose ``CHANGE_BAND`` equals the band in use ramps within the band, and ``CHANGE_SWITCH`` and
``CHANGE_FIRST`` are then unused. A ``CHANGE_STEP`` of 0 moves the ratio to its goal in one step. From
revision 3.2 the step comes in the first write-clock cycle of each ramp, and ``CHANGE_INTERVAL`` is not
read: ``seq_ratio`` carries the goal from the third write-clock cycle after the one in which the
sequencer accepts the change, and the partitions' ``seq_ratio`` from the fourth. In a band change the ramp
on the new clock counts from the first cycle that broadcasts the new band with ``CHANGE_FIRST``, as its
cycle 1, and the target follows two cycles after it. In earlier releases the step comes at the end of the
first interval, from cycle max(``CHANGE_INTERVAL``, 1) + 2, and on the new clock ``CHANGE_FIRST`` is
broadcast for 1 + max(``CHANGE_INTERVAL``, 1) cycles before the first step. A step at or above the
distance to the goal keeps the earlier timing in every release. A goal equal to the ratio in use takes no
step, in every release: the ramp ends in its first cycle, whatever ``CHANGE_STEP`` and
``CHANGE_INTERVAL``. While the grid has not
started (not running, or a start still waiting for every track to be primed) the ratio and band are set at
once and the mux still switches. The start uses the ratio at which the last change ended, 0.5 after either
reset.

Write refusals
==============

A refused write is dropped, the register keeps its value, and ``write_refused`` is set.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Write
     - Refused while
   * - trim
     - running
   * - table of the band in use
     - running, or changing
   * - table of the other band
     - changing
   * - change registers (``0x02`` to ``0x07``)
     - changing

``STATUS`` and ``COMMAND`` writes are never refused. A write to an unused table entry (at or above
``PRECOMP_ENTRIES``) is judged like a write to its table and may set ``write_refused``, but never changes
anything. Writes to other unused addresses are ignored without setting it.

Host rules
==========

* Every track must stay within ``LEAD_LIMIT`` beats of every other, counted since both FIFOs were last
  empty. Before a start, no track is sent more than ``7 + LEAD_LIMIT`` beats. ``LEAD_LIMIT`` is 118 beats
  in releases 1.0 to 3.2, so 125 before a start, and 246 beats in release 4.0, so 253 before a start. The
  derivation is in the plan, sections Run control and Revision 4.0. A stream that breaks either rule can
  hang the ingress until a reset.
* A track is primed once it has been sent 8 beats since its FIFO was last empty.
* Commands may follow each other in consecutive beats; the ingress spaces them 8 host cycles apart.
* A configuration packet carries at most 8 reads, and ``m_axis_tready`` never waits on ``s_axis``.
* Data for the next record may follow a stop in the stream. It waits at the ingress until the stop is
  reported.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - two data beats for one track back to back
     - the second is taken one cycle later, and both are written in stream order
   * - data beats for different tracks back to back
     - taken in consecutive cycles
   * - data and configuration beats in one stream
     - taken strictly in stream order. A configuration beat behind a held data beat waits with it.
   * - a write, then a read of the same register
     - the read returns the written value
   * - a read, then a write of the same register
     - the read returns the old value
   * - two writes to one register
     - the later one stays
   * - a write refused because running, changing or band in use
     - dropped, ``write_refused`` set, and a later read returns the old value
   * - a table write for the other band while running
     - accepted, provided no change is under way
   * - a trim write, or a table write for the band in use, during a stop
     - refused until ``stop_done`` has been reported, accepted after it
   * - a read while the return stream is stalled
     - the answer waits in the return FIFO. With 8 answers waiting, the next read and every beat behind it
       wait until ``m_axis`` takes one.
   * - a speed change during a change or a stop
     - refused, ``command_refused`` set, the running change or stop carries on
   * - a stop during a change
     - accepted. The ramp goes on to its goal, and the stop starts there. A change that steers the phase at
       0.5 goes on steering through the stop's drain, which runs without stalls, so it ends even when the
       record's last words are below the low-water level. ``change_done`` comes before ``stop_done``, and
       every cell of the record is written.
   * - a speed change and a reset
     - a reset drops a command in progress and never replays it, including a command that the port took
       before a reset of the write domain and that still waits in the ingress. Changing clears, and the
       write domain comes out of reset in band A at ratio 0.5 with the grid stopped. A command taken in the
       first cycle after the reset is carried out once the write domain has left reset.
   * - beats that the port took before a reset of the write domain alone
     - held at the ingress through the reset and the flush. The configuration writes among them (track
       writes, and global writes other than ``COMMAND``) are then carried out in stream order and judged
       as usual. Data beats, commands and reads among them are dropped, as is the data that the flush
       empties.
   * - a start while a track is not primed
     - accepted and running set. The grid starts when every track is primed, and trim writes are refused
       from the start's acceptance.
   * - a stop while a start waits for priming
     - accepted, and every beat sent before the stop is written and drained
   * - two commands within 8 host cycles
     - the second waits at the ingress until 8 cycles after the first, and is then judged
   * - a sticky bit set by an event as the host clears it
     - the bit stays set
   * - a data beat for a track whose FIFO is full
     - held until the track has room, with every beat behind it. With nothing read, a track takes 127
       beats in releases 1.0 to 3.2 and 255 in release 4.0 when its beats come at least four host cycles
       apart with the write clock stopped, and one more when they come two or three cycles apart, which
       fills its SRAM (256 and 512 words). With the write clock running and no start, the read side holds
       two words in the bit buffer, so the track takes one beat more in each case. These are counted as
       beats written to the track; the port takes two beats more, which wait in the two-entry skid
       buffer.
   * - a configuration beat during a stop
     - taken if it comes before the first held data beat, otherwise it waits until ``stop_done``
   * - a beat offered during either reset
     - not taken (``s_axis_tready`` low)
   * - a read in flight or waiting in the return FIFO at a reset of either domain
     - dropped, and the return stream starts empty
   * - an ``UNDERFLOW_TRACKS`` flag arriving as the host clears it (revision 1.1)
     - the bit stays set
   * - a read of ``UNDERFLOW_TRACKS`` while a flag is on its way (revision 1.1)
     - returns the register without it. ``STATUS.underflow`` may already be set.
   * - stalls a few write cycles apart, or several tracks low in one stall (revision 1.1)
     - every track low in the first cycle of any of the stalls is set, none is lost and no other is set
   * - a band switch with stalls on either side (revision 1.1)
     - the flags of both sides arrive, since the handshake pauses with the write clock

Resets at the ports
===================

While either reset lasts, ``s_axis_tready`` and ``m_axis_tvalid`` are low and every slot's valid bit is
low. Every ``in_ready`` bit is low while the host reset lasts, and from the third or fourth host edge after
a reset of the write domain alone falls (the third in a simulation without delays) until its flush is over.
A reset of the write domain alone keeps the configuration writes that the port took before it (Requests
that meet). The forwarded clock may lose one pulse when the mux is reset. The first
beat after a reset may be offered in the first cycle after ``s_axis_tready`` rises. Minimum lengths and
release times are in the plan, section Resets.
