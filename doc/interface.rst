Interface
=========

honeyeater-vtx takes tracks on four AXI4-Stream links, finds and refits
displaced vertices in four quadrant engines, and sends the best 16 vertices
of each event on one AXI4-Stream output. Software sets it up over APB4. This
document gives everything that you can see at the ports and registers of the
top ``honeyeater_vtx`` and of the quadrant engine ``vtx_engine``. The
arithmetic of the engine is given in :doc:`datapath`.

All multi-bit fields are little-endian: bit 0 is the least significant bit,
and of two beats the low beat comes first. Signed fields are two's
complement.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 56

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     - 
     - Core clock, 961.9 MHz (1.0396 ns).
   * - ``rst_n``
     - in
     - async
     - Core reset, active low. Minimum length below.
   * - ``pclk``
     - in
     - 
     - APB clock, 100 MHz, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - async
     - APB reset, active low. Minimum length below.
   * - ``trkL_tdata[63:0]``
     - in
     - ``clk``
     - Link L (0 to 3) data beat.
   * - ``trkL_tvalid``, ``trkL_tlast``
     - in
     - ``clk``
     - Link L handshake and end of event.
   * - ``trkL_tready``
     - out
     - ``clk``
     - Link L ready. Low while ``rst_n`` is in effect.
   * - ``vtx_tdata[63:0]``, ``vtx_tvalid``, ``vtx_tlast``
     - out
     - ``clk``
     - Vertex stream. ``vtx_tvalid`` is low while ``rst_n`` is in effect.
   * - ``vtx_tready``
     - in
     - ``clk``
     - Vertex stream ready.
   * - ``apb_paddr[11:0]``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_pwdata[31:0]``, ``apb_pstrb[3:0]``, ``apb_pprot[2:0]``
     - in
     - ``pclk``
     - APB4 request. ``apb_pprot`` is ignored.
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - ``pclk``
     - APB4 response. ``apb_pready`` is low while ``presetn`` is in effect.
   * - ``scan_en``
     - in
     - 
     - Scan shift enable, 0 in functional mode.
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - in, out
     - 
     - Scan chains. Chain 4e + c is chain c of engine e, chains 16 to 18
       are on ``clk`` and chain 19 is on ``pclk``.

Track links
-----------

Each link carries a sequence of events. An event on one link is a header
beat, zero or more tracks of two beats each, and a trailer beat with
``tlast`` high. Beats are counted from the first beat after a trailer, so the
receiver knows a beat's kind by its position. ``tlast`` is high on the
trailer and on no other beat.

Header beat:

=========== ========================================================
Bits        Field
=========== ========================================================
[15:0]      Event number
[47:16]     Zero
[63:48]     CRC-16 of bits [47:0]
=========== ========================================================

Track, 128 bits over two beats:

=========== ========================================================
Bits        Field
=========== ========================================================
[15:0]      ``d0``, transverse impact parameter, signed, 2^-10 mm
[31:16]     ``z0``, longitudinal position, signed, 2^-5 mm
[47:32]     ``var_d0``, variance of ``d0``, unsigned, 2^-16 mm^2
[59:48]     ``phi``, azimuth, unsigned, 2 pi / 4096
[111:60]    Other track parameters, not used by this block
[127:112]   CRC-16 of bits [111:0]
=========== ========================================================

Trailer beat (``tlast`` high):

=========== ========================================================
Bits        Field
=========== ========================================================
[15:0]      Event number, equal to the header's
[23:16]     Number of tracks sent in this event on this link
[47:24]     Zero
[63:48]     CRC-16 of bits [47:0]
=========== ========================================================

CRC-16 uses the polynomial x^16 + x^12 + x^5 + 1 (0x1021) and starts at
0xFFFF, with no reflection and no final inversion. Bits enter the CRC
register in increasing index, starting with bit 0 of the first beat. For each
bit, the feedback is the register's bit 15 XOR the data bit, the register is
shifted left by one, and 0x1021 is XORed in when the feedback is 1.

Receive rules
~~~~~~~~~~~~~

The receiver applies these rules to each link, in this order.

#. After ``rst_n``, the link discards every beat up to and including its
   first trailer. The first event after a reset is therefore never mixed.
#. A header whose CRC fails is counted in ``HDR_ERR``. The link then
   discards its beats up to and including the next trailer, and its part of
   the event that the block is collecting is empty and flagged. The link never
   aligns to an unchecked event number.
#. A header with a good CRC is compared with the event that the block is
   collecting (the open event, see below), modulo 2^16 as a signed 16-bit
   difference.

   * Equal: the link's tracks are stored in that event.
   * Behind (negative): the link discards up to and including its trailer,
     and ``DISCARD`` counts the event.
   * Ahead (positive): the link is held, with ``tready`` low, before it stores
     anything. Its part of the open event is empty and flagged, and
     ``EMPTY_PART`` counts it. The link goes on when its event opens.

#. A track whose CRC fails is dropped and counted in ``CRC_ERR``.
#. A track with ``|d0|`` below ``D0_MIN`` is dropped and counted in
   ``CUT_DROP``.
#. Kept tracks beyond 64 on one link in one event are dropped and counted in
   ``OVF_DROP``.
#. A trailer whose CRC fails, whose event number differs from the header's,
   or whose count differs from the number of tracks received, is counted in
   ``TRL_ERR`` and flags the link's part. The tracks already stored stay in
   the event. A ``tlast`` on the high beat of a track ends the event there,
   drops the partial track and counts as a trailer error. A part of more
   than 255 tracks always has a trailer error, because the count has 8 bits.

A ``tlast`` on a good header that matches the open event gives an empty
part with a trailer error. The trailer's count is the number of complete
tracks received, dropped ones included. Discarded beats are neither checked
nor counted.

Dropped tracks take no buffer write slot. The first good header after the
reset's discard phase, on any link, opens the first event. When several
links offer one in the same cycle, the lowest link number opens it, and a bad
header in that cycle counts against the event just opened. After that, the
open event number goes up by one each time an event closes. An event closes
when every link has given its trailer for it, or is held ahead of it, or had
a header error in it. A link that has given its part of the open event holds
its next header until that event closes, and it examines that header only
then. After a good header it takes at most two more beats meanwhile. After a
header whose CRC fails it also takes the rest of that header's event,
unchecked, and the next header.

Each link has a four-entry track FIFO. The event buffer takes one track per
cycle from the four FIFOs in turn, so when all four links carry kept tracks,
each link runs at half its beat rate. A link can carry up to 128 tracks per
event at the 432-cycle event cadence. Beyond that, ``tready`` stays low for
longer and the links fall behind the cadence, but no aligned event is lost.

Vertex stream
-------------

For each event, the block sends up to 16 vertices of two beats each, best
first, and then one trailer beat with ``vtx_tlast`` high. An event with no
vertex is the trailer alone. ``vtx_tdata`` and ``vtx_tlast`` hold while
``vtx_tvalid`` is high and ``vtx_tready`` is low. Between resets,
``vtx_tdata`` keeps the last beat sent while ``vtx_tvalid`` is low. After
``rst_n``, ``vtx_tdata`` can take any value until the first beat.

Vertex beat 0:

=========== ========================================================
Bits        Field
=========== ========================================================
[15:0]      ``x``, signed, 2^-10 mm
[31:16]     ``y``, signed, 2^-10 mm
[47:32]     ``z``, signed, 2^-5 mm
[52:48]     Number of tracks (2 to 16)
[53]        Primary: the slot was seeded by a track of its own quadrant
[55:54]     Quadrant
[61:56]     Slot index ``g`` in the engine
[63:62]     Zero
=========== ========================================================

Vertex beat 1:

=========== ========================================================
Bits        Field
=========== ========================================================
[15:0]      ``Cxx``, unsigned, 2^-16 mm^2
[31:16]     ``Cxy``, signed, 2^-16 mm^2
[47:32]     ``Cyy``, unsigned, 2^-16 mm^2
[55:48]     Identity of the first shared track: its link number in bits
            [55:54] and its track index on that link below
[56]        The identity is valid
[63:57]     Zero
=========== ========================================================

Trailer beat:

=========== ========================================================
Bits        Field
=========== ========================================================
[15:0]      Event number
[20:16]     Number of vertices sent (0 to 16)
[23:21]     Zero
[27:24]     Link flags, one per link: the link's part was empty (ahead or
            header error) or had a trailer error
[28]        Some track of the event was dropped for overflow (64 per link
            or 16 per quadrant)
[63:29]     Zero
=========== ========================================================

Ranking and duplicates
~~~~~~~~~~~~~~~~~~~~~~

Each engine sends a candidate for every slot that holds at least
``MIN_TRACKS`` tracks (see :doc:`datapath`). A candidate's rank key is, in
order: more tracks first, primary before non-primary, lower quadrant first,
lower slot index first. Two candidates whose first shared track has the same
identity are copies of one vertex found by neighbouring engines. Of such a
group only the best by rank key is kept. The block sends the best 16 of the
remaining candidates in rank order. The result is a function of the event's
data alone and does not depend on when candidates arrive.

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both
are asserted asynchronously and sampled by two-flop synchronizers. A reset
takes effect in its domain two clock edges after it is asserted. Each reset is
also synchronized into the other domain, where it returns that side of the
APB bridge to idle.

============= ====================================================
Reset         Minimum length
============= ====================================================
``rst_n``     64 ``clk`` cycles (66.5 ns)
``presetn``   4 ``pclk`` cycles (40 ns)
============= ====================================================

The ``rst_n`` length covers the synchronizers, the engine's port register,
and the two ``pclk`` cycles that the bridge needs to see it. The
``presetn`` length covers its synchronizer and the ``clk`` side of the bridge.

While ``rst_n`` is in effect:

* ``trkL_tready`` and ``vtx_tvalid`` are low from the cycle in which the
  logic behind them enters reset. A vertex event in flight is cut without
  ``vtx_tlast``, and the receiver must drop the partial event. A link event in
  flight is discarded by rule 1 above.
* Configuration registers, counters, events in flight and the credit state
  return to their reset values, in the top and in every engine. Software
  writes the configuration again after each ``rst_n``. The tables keep their
  contents.
* An APB access ends with ``apb_pslverr`` high and has no effect. An access
  that the ``clk`` side had already served when ``rst_n`` was asserted can
  also end with ``apb_pslverr``, and its write has then taken effect (and is
  cleared by the reset if it was to a configuration register).

While ``presetn`` alone is in effect, ``apb_pready`` is low, an access in
flight is abandoned, and the core keeps running with its configuration. The
first access after either reset ends is served normally.

Registers
---------

Registers are 32 bits wide at word addresses, and an address that is not a
multiple of 4 is unmapped. Only full-word accesses
(``apb_pstrb`` = 0xF on writes) are accepted. An access ends with
``apb_pslverr`` high and has no effect when it is to an unmapped address, a
write with another ``apb_pstrb``, a write to a read-only register, a write to
a configuration register or any table access while ``ENABLE`` is 1 or the
block is not idle, or any access while ``rst_n`` is in effect. Unused bits
read as 0. The configuration registers are ``D0_MIN`` to ``COV_FLOOR_K``.
``CTRL`` can be written at any time outside ``rst_n``.

Every access crosses into the core clock and back. With ``pclk`` at 100 MHz
and ``clk`` at 961.9 MHz, ``apb_pready`` is high in the fifth ``pclk`` cycle
of the access phase. A read of ``CHI2_CUT``, ``Z_WINDOW``, ``SEED_VAR``,
``MIN_TRACKS`` or ``RECIP`` that is not refused also waits for engine 0, and
its ``apb_pready`` is high in the sixth cycle. An access that starts while
``rst_n`` is in effect does not cross and ends in the second cycle.

========== =============== ====== ===== ====================================================
Address    Name            Access Reset Function
========== =============== ====== ===== ====================================================
0x000      ``ID``          RO     -     0x48560001
0x004      ``CTRL``        RW     0     [0] ``ENABLE``: links are accepted. Clearing it stops every
                                        link at once, also in mid-event, and each link goes on from
                                        there when it is set again. Beats already taken are still
                                        examined.
0x008      ``STATUS``      RO     -     [0] ``IDLE``: no event in the block. An open event to which
                                        any link has given a part, an empty part held ahead
                                        included, is in the block, so ``IDLE`` is 0 until it has left.
0x010      ``D0_MIN``      RW     0     [15:0] displacement cut, 2^-10 mm
0x014      ``DUP_BAND``    RW     0     [7:0] edge band for duplication, 2 pi / 4096
0x018      ``CHI2_CUT``    RW     0     [15:0] chi-square gate, 2^-8
0x01C      ``Z_WINDOW``    RW     0     [15:0] z window, 2^-5 mm
0x020      ``SEED_VAR``    RW     0     [15:0] seed variance along the track, 2^-16 mm^2
0x024      ``MIN_TRACKS``  RW     2     [4:0] tracks for a candidate, written 0 or 1 reads 2
0x028      ``COV_FLOOR_K`` RW     0     [3:0] reserved, reads 0, writes have no effect
0x040 + 4L ``CRC_ERR``     RO     0     [15:0] link L tracks with a bad CRC
0x050 + 4L ``CUT_DROP``    RO     0     [15:0] link L tracks below ``D0_MIN``
0x060 + 4L ``OVF_DROP``    RO     0     [15:0] link L tracks beyond 64
0x070 + 4L ``EMPTY_PART``  RO     0     [15:0] link L empty parts (ahead)
0x080 + 4L ``DISCARD``     RO     0     [15:0] link L events discarded (behind)
0x090 + 4L ``HDR_ERR``     RO     0     [15:0] link L headers with a bad CRC
0x0A0 + 4L ``TRL_ERR``     RO     0     [15:0] link L trailer errors
0x0B0 + 4Q ``QUAD_DROP``   RO     0     [15:0] quadrant Q tracks beyond 16
0x0C0      ``EVENTS``      RO     0     [15:0] events sent on the vertex stream
0x400 + 4A ``SINCOS[A]``   RW     -     sine and cosine table, A = 0 to 255
0x800 + 4A ``RECIP[A]``    RW     -     reciprocal table of every lane, A = 0 to 255
========== =============== ====== ===== ====================================================

Counters saturate at 0xFFFF and are cleared by ``rst_n`` only. A counter
follows its event by up to 4 cycles, counted from the cycle in which the link
examines the beat (for ``QUAD_DROP``, in which the router drops the copy, and
for ``EVENTS``, in which the trailer is sent). ``IDLE`` rises up to 5 cycles
after the last trailer has left the vertex stream, never early. ``RECIP``
writes go to every lane of every engine, and reads return engine 0's lane 0.
The table contents are given in :doc:`datapath`. Configuration registers are
reset by ``rst_n`` only.

Where requests meet
-------------------

==================================================== ==========================================
Requests                                             Outcome
==================================================== ==========================================
APB table access and a table read by the router or   Cannot meet: tables are accessed only while
an engine                                            ``ENABLE`` is 0 and ``IDLE`` is 1
APB configuration write and an event in the engines  Cannot meet, for the same reason
Two links with a track for the buffer in one cycle   Round-robin from the link after the one last
                                                     served. Storage order is fixed by the
                                                     address, so the order is free.
Update write and drain read of one vertex slot       Cannot meet: the drain reads a context only
                                                     after its last update is written
Update write and sweep read of one slot in a cycle   The read returns the old state. Its result
                                                     is discarded and replayed from the bypass.
A credit pulse and a reset of its receiver           The reset wins, and both ends restart with
                                                     their reset credits
Candidates from several engines in one cycle         Each engine has a holding register. The
                                                     order of list writes is free.
Counter increment and a read in the same cycle       The read returns the old value
``rst_n`` and ``presetn`` asserted together          Both domains reset. The bridge is idle
                                                     when both end.
==================================================== ==========================================

Quadrant engine ports
---------------------

Every engine port is registered next to its pin inside the engine, and driven
or captured at the top by a register near the engine.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst_n``
     - in
     - Clock and synchronous reset (already synchronized at the top)
   * - ``trk_valid``, ``trk_data[137:0]``
     - in
     - One track of the next event
   * - ``trk_last``
     - in
     - Closes the event. With ``trk_valid`` high it marks the last track,
       alone it closes an event with no track.
   * - ``trk_credit``
     - out
     - One-cycle pulse: a track-store context is free again
   * - ``cand_valid``, ``cand_data[116:0]``
     - out
     - One candidate vertex
   * - ``cand_last``
     - out
     - One-cycle pulse, alone, after the event's last candidate
   * - ``cand_credit``
     - in
     - One-cycle pulse: a candidate list half is free again
   * - ``cfg_wr``, ``cfg_rd``, ``cfg_addr[9:0]``, ``cfg_wdata[31:0]``
     - in
     - Configuration write or read, one cycle each
   * - ``cfg_rdata[31:0]``, ``cfg_rvalid``
     - out
     - Read data, 4 cycles after ``cfg_rd``
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     - Scan

The router holds two track credits for each engine after reset, spends one at
each ``trk_last``, and sends nothing to an engine without one. Each engine
holds two candidate credits after reset, needs one to start draining an event,
and spends it at ``cand_last``. The collector pulses ``cand_credit`` to every
engine when it has sent an event and freed its list half. An engine sends
candidates at least 8 cycles apart.

Engine track word:

=========== ========================================================
Bits        Field
=========== ========================================================
[15:0]      ``d0``
[31:16]     ``z0``
[47:32]     ``var_d0``
[63:48]     ``s``, sine of ``phi``, signed, 2^-14
[79:64]     ``c``, cosine of ``phi``, signed, 2^-14
[95:80]     ``s2`` = (s * s) >>> 14
[111:96]    ``c2`` = (c * c) >>> 14
[127:112]   ``sc`` = (s * c) >>> 14
[133:128]   Track index on its link: its place among the link's kept
            tracks of the event (0 to 63)
[135:134]   Link number
[136]       Shared: the track has a copy for a neighbouring engine, also
            when the 16-track limit drops that copy
[137]       Primary: this copy is in the track's own quadrant
=========== ========================================================

Engine candidate word:

=========== ========================================================
Bits        Field
=========== ========================================================
[15:0]      ``x``
[31:16]     ``y``
[47:32]     ``z``
[63:48]     ``Cxx``
[79:64]     ``Cxy``
[95:80]     ``Cyy``
[100:96]    Number of tracks
[101]       Primary
[109:102]   Identity of the first shared track: its link number in bits
            [109:108] and its track index on that link below
[110]       The identity is valid
[116:111]   Slot index ``g``
=========== ========================================================

Engine configuration space (word addresses on ``cfg_addr``):

=============== ================ =========================================
Address         Name             Function
=============== ================ =========================================
0x000 + A       ``RECIP[A]``     Reciprocal table, written to every lane
0x100           ``CHI2_CUT``     As the top register
0x101           ``Z_WINDOW``     As the top register
0x102           ``SEED_VAR``     As the top register
0x103           ``MIN_TRACKS``   Value as the top register reads it (2 to 31)
0x104           ``COV_FLOOR_K``  Reserved, reads 0
=============== ================ =========================================

A read of another address returns 0. ``rst_n`` returns the engine's
registers to the reset values of the top's registers of the same name (the
tables keep their contents).
