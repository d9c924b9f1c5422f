Datapath
========

This document gives the arithmetic of the router and the quadrant engine bit
by bit. The reference model in ``model/`` computes exactly this, and the RTL
must give the same bits. Field formats are in :doc:`interface`.

Notation: ``a >>> n`` is an arithmetic shift right (rounding toward minus
infinity), ``sat_s16`` clamps to [-32768, 32767], ``sat_u16`` to [0, 65535].
Products are exact before any shift.

Tables
------

The sine and cosine table has 256 words, addressed by ``phi[11:4]``. Word A
holds ``sin`` in bits [15:0] and ``cos`` in bits [31:16], both signed with
2^-14 scaling. Software loads

   sin_A = round(16384 * sin(2 pi (A + 0.5) / 256)), and cos_A alike.

The reciprocal table has 256 words, addressed by the mantissa ``m`` of V
below. Bits [15:0] hold T[m] as an unsigned number, and bits [31:16] are
stored and read back but not used. Software loads

   T[m] = round(2^15 * 512 / (513 + 2 m)),

which is 2^15 / (1 + (m + 0.5) / 256). The block uses whatever the tables
hold, so the model takes the same table contents as an input.

Router
------

For each track, the router reads ``s`` and ``c`` from the table and forms
``s2 = (s * s) >>> 14``, ``c2 = (c * c) >>> 14`` and ``sc = (s * c) >>> 14``,
each kept as the low 16 bits of the shifted product.

The track's quadrant is ``q = phi[11:10]`` and its position in the quadrant
is ``p = phi[9:0]``. The primary copy goes to engine q. A copy marked
duplicate also goes to engine (q - 1) mod 4 when ``p < DUP_BAND``, and to
engine (q + 1) mod 4 when ``p >= 1024 - DUP_BAND``. A track with any copy sets
the shared bit in all its copies, also when the 16-track limit drops one.

The router reads an event in the order (track index on its link, link
number). Each engine receives its copies in that order. An engine's 17th and
later copies of one event are dropped and counted in ``QUAD_DROP``.

Engine slots
------------

A lane has 24 slots in each of two contexts. Local slot j of lane l has the
slot index g = j * LANES + l. Each slot holds, in its lane's vertex store:

=========== ========================================================
Bits        Field
=========== ========================================================
[15:0]      ``x``, signed, 2^-10 mm
[31:16]     ``y``, signed, 2^-10 mm
[47:32]     ``z``, signed, 2^-5 mm
[63:48]     ``Cxx``, unsigned, 2^-16 mm^2
[79:64]     ``Cxy``, signed, 2^-16 mm^2
[95:80]     ``Cyy``, unsigned, 2^-16 mm^2
[103:96]    ``dup_id``, identity of the first shared track
[104]       ``dup_valid``
[127:105]   Zero
=========== ========================================================

Flops beside the store hold, for each slot and context, ``valid``, the track
count and ``primary``.

Chi-square of a track against a slot
------------------------------------

For track (d0, z0, var_d0, s, c, s2, c2, sc) and slot state (x, y, z, Cxx,
Cxy, Cyy):

#. r = sat_s16(d0 + ((x * s - y * c) >>> 14)), the residual to the track's
   line, whose normal is (-s, c).
#. Vp = (Cxx * s2 - 2 * Cxy * sc + Cyy * c2) >>> 14, the vertex covariance
   projected on the normal.
#. V = var_d0 + Vp, clamped to [1, 2^18 - 1].
#. e is the index of V's leading one (0 to 17), and
   m = ((V << (17 - e)) >> 9) & 0xFF, the 8 bits after it.
#. T = T[m], read from the lane's reciprocal table.
#. chi2 = sat_u16((r * r * T) >> (11 + e)), with 2^-8 scaling.
#. The z test passes when the magnitude of z0 - z is at most ``Z_WINDOW``.

The slot passes the gate when it is valid, chi2 <= ``CHI2_CUT`` and the z test
passes.

Sweep, replay and select
------------------------

The engine processes the tracks of an event in order, one every P = 25
cycles. In the 24 sweep cycles, lane l reads local slot j in cycle j. In the
25th, the replay cycle, the lane that owns the slot changed by the previous
track evaluates the current track against the corrected state in the bypass
register. The sweep result for that slot is discarded. The first track of an
event has no replay, so no track is tested against another event's vertex.

The decision takes the passing slot with the smallest key (chi2, g). If no
slot passes, the track seeds the free slot with the smallest g. An event has
at most 16 tracks, so a free slot is always found.

Update
------

For the winning slot, with the r, e and T that its evaluation carried:

#. ux = (Cxy * c - Cxx * s) >>> 14 and uy = (Cyy * c - Cxy * s) >>> 14,
   each clamped to [-2^17, 2^17 - 1].
#. q = (r * T) >>> 8.
#. x' = sat_s16(x + ((ux * q) >>> (7 + e))),
   y' = sat_s16(y + ((uy * q) >>> (7 + e))).
#. pxx = (ux * T) >>> 8 and pyy = (uy * T) >>> 8.
#. Cxx' = sat_u16(Cxx - ((ux * pxx) >>> (7 + e))),
   Cxy' = sat_s16(Cxy - ((uy * pxx) >>> (7 + e))),
   Cyy' = sat_u16(Cyy - ((uy * pyy) >>> (7 + e))).
#. z' = (z + z0) >>> 1.
#. The count goes up by one. If ``dup_valid`` is 0 and the track is shared,
   ``dup_id`` takes the track's identity and ``dup_valid`` becomes 1.

This is the Kalman update of the position with gain C n / V, for the normal
n = (-s, c).

Seed
----

#. x = sat_s16((-d0 * s) >>> 14), y = sat_s16((d0 * c) >>> 14), z = z0.
#. Cxx = sat_u16((var_d0 * s2 + SEED_VAR * c2) >>> 14).
#. Cyy = sat_u16((var_d0 * c2 + SEED_VAR * s2) >>> 14).
#. Cxy = sat_s16(((SEED_VAR - var_d0) * sc) >>> 14).
#. The count is 1, ``primary`` is the track's primary bit, ``dup_valid`` is
   the track's shared bit, and ``dup_id`` its identity.

Drain
-----

After the last update of an event is written, the engine sends a candidate
for every valid slot of that context whose count is at least ``MIN_TRACKS``,
in increasing g, at least 8 cycles apart, and then ``cand_last``. It reads
the store only in cycles that the sweep leaves free (replay cycles and idle
cycles). The context is cleared and given back when the drain ends.

Later change: covariance floor
------------------------------

With ``COV_FLOOR_K`` = k from 1 to 15, Cxx' and Cyy' are raised to at least
2^(16 - k), which is 2^-k mm^2. With k = 0 nothing changes. The base design
reserves the field and reads it as 0.

Later change: tie-break
-----------------------

The select key becomes (chi2, V, g). Every lane already carries V with chi2.
