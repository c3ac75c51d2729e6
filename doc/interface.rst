Primrose-ARP interface
======================

This document specifies what is seen at the ports of ``arp_top`` and ``arp_beam``: every port,
the beats on the two streams, the state word that the dwell flags act on, and the outcome
wherever two requests meet on one address or resource. The function that produces the moments
is given in *Primrose-ARP specification*, sections Arithmetic and Function of one partition.

Every port is synchronous to the rising edge of ``clk`` except ``rst_n`` of ``arp_top``. There
is one clock domain and one reset, so a reset always resets the whole design.


Ports of arp_top
----------------

=================  ===  =====  =====  ============  =================================================
port               dir  width  clock  reset value   description
=================  ===  =====  =====  ============  =================================================
``clk``            in   1                           850 MHz in functional mode, 100 MHz in scan shift
``rst_n``          in   1      none                 asynchronous, active low, synchronized in the top
``s_axis_tdata``   in   128    clk                  sample or configuration beat
``s_axis_tvalid``  in   1      clk
``s_axis_tready``  out  1      clk    0             low while any part of the design is in reset
``s_axis_tlast``   in   1      clk                  last gate of a beam's pulse
``s_axis_tdest``   in   3      clk                  beam, which is the index of the partition
``s_axis_tuser``   in   8      clk                  dwell flags and configuration tag
``m_axis_tdata``   out  128    clk    not reset     moment beat
``m_axis_tvalid``  out  1      clk    0
``m_axis_tready``  in   1      clk
``m_axis_tlast``   out  1      clk    not reset     last moment beat of the pulse
``m_axis_tid``     out  3      clk    not reset     beam
``m_axis_tuser``   out  8      clk    not reset     flags and pulse count
``ft_in``          in   512    clk                  feedthrough bus from the beamformer
``ft_out``         out  512    clk    not reset     feedthrough bus to the corner-turn controller
``scan_en``        in   1      clk                  0 in functional mode, 1 in scan shift
``scan_in``        in   8      clk                  one input for each chain
``scan_out``       out  8      clk    0 in the RTL  one output for each chain, stitched by the flow
=================  ===  =====  =====  ============  =================================================


Outputs that are not reset are undefined until the first beat that sets them, and are
qualified by their stream's ``tvalid``.


Ports of arp_beam
-----------------

The partition has the parameter ``MULTIPLIERS``, which is 4 and is never overridden by the top.
Every port is on the spine edge except ``ft_in``, which is on the outer edge. Every stream,
credit and reset signal is registered beside the pin in the spine.

==============  ===  =====  =====  ============  ==================================================
port            dir  width  clock  reset value   description
==============  ===  =====  =====  ============  ==================================================
``clk``         in   1
``rst_n``       in   1      clk                  synchronous, active low, from a top register. The
                                                 partition's logic leaves reset one edge after the
                                                 first edge that samples ``rst_n`` high, and
                                                 ``smp_valid`` must be low at that first edge
``smp_valid``   in   1      clk                  a beat for this partition, written into its FIFO
``smp_data``    in   128    clk                  ``s_axis_tdata`` of the beat
``smp_user``    in   8      clk                  ``s_axis_tuser`` of the beat
``smp_last``    in   1      clk                  ``s_axis_tlast`` of the beat
``smp_credit``  out  1      clk    0             one-cycle pulse each time the FIFO frees an entry
``mom_valid``   out  1      clk    0             one cycle for each moment beat, sent against a credit
``mom_data``    out  128    clk    not reset     moment beat, laid out as on ``m_axis_tdata``
``mom_user``    out  8      clk    0             laid out as on ``m_axis_tuser``
``mom_last``    out  1      clk    0             as ``m_axis_tlast``
``mom_credit``  in   1      clk                  one-cycle pulse when the top forwards a beat of it
``ft_in``       in   512    clk                  feedthrough bus, on the outer edge
``ft_enable``   in   1      clk                  1 for ``u_beam0``, 0 for the others
``ft_out``      out  512    clk    not reset     feedthrough bus after the partition's flop station
``scan_en``     in   1      clk
``scan_in``     in   8      clk
``scan_out``    out  8      clk    0 in the RTL
==============  ===  =====  =====  ============  ==================================================


The instances ``u_beam0`` to ``u_beam7`` serve the beams 0 to 7. ``u_beam0`` takes ``ft_in`` from
the top's port. The others have ``ft_enable`` and ``ft_in`` tied to 0 and ``ft_out``
unconnected.


Samples and configuration
-------------------------

``s_axis`` carries two kinds of beat, told apart by ``s_axis_tuser[3]``. Each beam's pulse is one
packet of its ``tdest``, one sample beat for each gate, and ``tlast`` ends it. A pulse holds 1
to 256 gates.

Sample beat
~~~~~~~~~~~

=================  ===============================================
``tdata`` bits     field
=================  ===============================================
[32j+15 : 32j]     x_j.re, 16-bit two's complement, for j = 0 to 3
[32j+31 : 32j+16]  x_j.im, 16-bit two's complement
=================  ===============================================


The samples convert exactly to fp24 (``fp_from_int`` with SHIFT 0).

Configuration packet
~~~~~~~~~~~~~~~~~~~~

A configuration packet is two beats with ``tuser[3]`` = 1, sent to the beam's ``tdest``.

====================  ================  ==========================================================
index ``tuser[5:4]``  ``tdata`` bits    field
====================  ================  ==========================================================
0                     as a sample beat  steering vector s_j, Q1.15 (``fp_from_int`` with SHIFT 15)
1                     [23:0]            lambda, fp24
1                     [47:24]           delta, fp24
1                     [127:48]          send 0, ignored
2                     [7:0]             first reported gate F
2                     [15:8]            last reported gate L
2                     [16]              window enable
2                     [127:17]          ignored
====================  ================  ==========================================================


The second beat carries ``tlast``, but ``tlast`` and ``tuser[2:0]`` are ignored on configuration
beats, and they do not count as gates. Each beat is written on its own, so a beat of index 0
changes only the steering vector, a beat of index 1 only lambda and delta, and a beat of index 2
only the window (section Gate window). A beat of index 2 is optional. Any configuration beat may
be sent at any time, between the sample beats of a pulse too. Index 3 is reserved. A beat with
it changes nothing, but like every configuration beat it takes a FIFO entry and a credit and
waits for the contexts to empty.

TUSER of samples
~~~~~~~~~~~~~~~~

===  ================================================
bit  meaning
===  ================================================
0    first pulse of the dwell
1    last pulse of the dwell
2    restart
3    configuration beat
5:4  configuration index, ignored on sample beats
7:6  reserved, send 0, ignored
===  ================================================


The effect of bits 0 to 2 is given in section Dwell flags.


Moments
-------

A gate-pulse whose sample carries the last-pulse flag emits one moment beat on ``m_axis``, with
the beam in ``tid``, when its gate is inside the beam's gate window (section Gate window).
``m_axis`` leaves from a two-entry buffer whose ``tvalid`` is a register. Once ``m_axis_tvalid``
is high, it stays high with the beat unchanged until the beat is taken, except in reset.

.. table:: Moment beat

   ==============  ===========
   ``tdata`` bits  field
   ==============  ===========
   [7:0]           gate index
   [31:8]          R0, fp24
   [55:32]         R1.re, fp24
   [79:56]         R1.im, fp24
   [103:80]        y.re, fp24
   [127:104]       y.im, fp24
   ==============  ===========


.. table:: TUSER of moments

   ==============  ==========================================
   ``tuser`` bits  field
   ==============  ==========================================
   0               pivot flag
   1               framing flag
   7:2             pulse count of the dwell, saturating at 63
   ==============  ==========================================


``tlast`` is set on the moment beat whose sample carried ``tlast``, and also on the moment beat
of gate L when L is below 255. R0, R1, the flags and the count are the values after this
gate-pulse's update, and y is its output.

Gate window
~~~~~~~~~~~

Each partition holds a window of reported gates for its beam, from the first reported gate F to
the last reported gate L. A beat of index 2 with ``tdata[16]`` = 1 sets F and L from
``tdata[7:0]`` and ``tdata[15:8]``. With ``tdata[16]`` = 0 it sets F = 0 and L = 255 whatever
the other bits hold. Every reset also sets F = 0 and L = 255, which reports every gate. A source
that never sends a beat of index 2 therefore gets a moment beat at every gate that carries the
last-pulse flag, as it does after a zero beat of index 2.

A gate-pulse emits its moment beat when its sample carries the last-pulse flag and
F <= gate <= L. The gate is the gate index of the sample beat (section Gate index and framing),
after an overrun too. Gates outside the window send nothing, the gate that carries ``tlast``
included, so F > L reports no gate and a pulse that ends before F sends nothing. The decision is
taken when the gate-pulse is admitted, and a gate-pulse that does not emit reserves no slot in
the egress FIFO.

.. table:: Moment beats of a pulse with the last-pulse flag and N gates, without overrun

   ==============================  ==================================================
   window                          moment beats
   ==============================  ==================================================
   F = 0, L = 255 (reset)          gates 0 to N-1, ``tlast`` on gate N-1
   F <= N-1 <= L                   gates F to N-1, ``tlast`` on gate N-1
   F <= L < N-1                    gates F to L, ``tlast`` on gate L
   F > N-1, or F > L               none
   ==============================  ==================================================


A pulse without an overrun that sends any beat therefore ends on ``m_axis`` with a ``tlast``
beat. So does an overrun pulse when L is below 255, because each pass through the gates that
reports a gate stops reporting at gate L or at the sample with ``tlast``. With L = 255, gate L
carries no ``tlast`` of its own, so an overrun pulse whose sample with ``tlast`` falls on a
wrapped gate below F ends without a ``tlast`` beat.

The window changes only which beats are emitted and their ``tlast``. The state update, the
dwell flags and the write-back are the same at every gate inside the window and outside it.


State word
----------

Each partition holds one 512-bit state word for each of the 256 gates. SRAM k of the partition
holds bits [128k+127 : 128k]. Float n occupies bits [24n+23 : 24n].

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - float n or bits
     - field
   * - 0 to 3
     - R00, R11, R22, R33
   * - 4 to 15
     - R10.re, R10.im, R20.re, R20.im, R30.re, R30.im, R21.re, R21.im, R31.re, R31.im,
       R32.re, R32.im
   * - 16
     - R0
   * - 17, 18
     - R1.re, R1.im
   * - 19, 20
     - y_prev.re, y_prev.im
   * - bit 504
     - pivot flag, sticky
   * - bit 505
     - framing flag, sticky
   * - bits 511:506
     - pulse count, saturating at 63

After every reset all 256 words are zero before the first gate-pulse is admitted.


Dwell flags
-----------

Before the update, parts of the gate's state word are taken as zero according to the sample's
flags. The word in the SRAM is not changed until the write-back.

=======  ===============================================================================
flag     taken as zero before the update
=======  ===============================================================================
restart  the whole state word
first    R0, R1, y_prev, the pulse count, the pivot flag and the framing flag. R is kept
neither  nothing
=======  ===============================================================================


The update then sets:

- the pivot flag to the old pivot flag or any of flag_0 to flag_3 of this gate-pulse,
- the framing flag to the old framing flag or the framing state of this sample beat (section
  Gate index and framing),
- the pulse count to the old count plus one, saturating at 63.

With the last-pulse flag, the moment beat is emitted from these new values if the gate is inside
the window, and the word is then written back with R0, R1, the pulse count, the pivot flag and
the framing flag cleared to zero, keeping the new R and y_prev. The write-back is the same for a
gate outside the window. Without the last-pulse flag, the whole new word is written back and no
beat is emitted, whatever the window. Restart and first may be combined with last, and restart
covers first.

A pulse without the first flag after a dwell's last pulse therefore starts from zero moments,
count and flags, but uses the y_prev of the dwell's last pulse.


Gate index and framing
----------------------

Each partition counts the sample beats of its beam. The gate index of a sample beat is the
count of sample beats since the last beat with ``tlast``, so the first gate of every pulse is
gate 0. Configuration beats do not count.

A sample beat that arrives after 256 sample beats without ``tlast`` is an overrun. It wraps to
gate 0, and from then until the next beat with ``tlast`` (included) every sample beat of the beam
has the framing state 1, which sets the framing flag of its gate. Every other sample beat has
framing state 0.


Feedthrough
-----------

``ft_out`` in cycle t + 2 equals ``ft_in`` as sampled at the edge that ends cycle t. The bus
passes two register stages, the flop station in ``u_beam0`` and the one in the spine. It has no
handshake and no reset and passes data during reset too.


Flow control
------------

The top keeps one sample credit counter for each partition. A counter is 4 after reset, equal to
the partition's four-entry FIFO. A beat for a beam is forwarded only against a credit, and
``smp_credit`` returns the credit when the partition frees the FIFO entry. Configuration beats
take and return credits like samples.

The partition keeps a moment credit counter, 2 after reset, equal to the top's two-entry buffer
for that partition in its merge stage. It sends a moment beat only against a credit, and
``mom_credit`` returns the credit when the top forwards the beat.

Interleaving on s_axis
~~~~~~~~~~~~~~~~~~~~~~

The top holds up to two accepted beats in its input buffer and forwards the oldest as soon as
its beam has a sample credit, one beat a cycle. It never reorders beats. When the oldest beat
waits for a credit, the buffer fills, ``s_axis_tready`` falls, and every beam waits until that
beam frees an entry. A partition frees one entry each frame (64 cycles).

The sustained rate of one gate-pulse per 64 cycles in every partition is therefore reached only
when the source interleaves the beams gate by gate, so that no beam is more than four beats
ahead of its partition's intake. A source that sends one beam's pulse as a contiguous run is
served at one beat per frame. The results are correct in either order.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - a configuration beat behind gate-pulses in flight in its partition
     - The beat waits at the head of the FIFO until every context is empty, and is then
       written. Every sample beat of the beam before it on ``s_axis`` uses the old values, and
       every one after it the new values
   * - two gate-pulses of one beam on one gate, which happens with pulses of one gate
     - The second waits until the first has written its gate back, and then reads the first's
       result. The outcome is that of processing in order, and only the rate drops, for a run
       of one-gate pulses to one gate-pulse every two frames at 4 multipliers and every three
       at 5 and 6
   * - credits at reset
     - Every counter starts at 4 and every FIFO empty, and all leave reset in the same cycle,
       one edge after the partition's ``rst_n`` is first sampled high
   * - beams contending for ``s_axis``
     - Beats are served in ``s_axis`` order (section Interleaving on s_axis)
   * - moment beats of different beams
     - The order on ``m_axis`` across beams is free and follows the merge arbitration
   * - moment beats of one beam
     - They leave in the order in which their samples were accepted
   * - ``m_axis_tready`` low
     - The beat is held, the moment credits run out, and gate-pulses that would emit stop being
       admitted once the egress FIFO has no free slot. Gate-pulses outside the window take no
       slot and are still admitted in turn. No beat is lost
   * - a window beat behind gate-pulses in flight in its partition
     - The beat waits like any configuration beat. The gate-pulses admitted before it are
       reported by the old window, and every sample beat after it on ``s_axis`` by the new one
   * - a window that excludes the gate carrying ``tlast``
     - That gate sends nothing. If the pulse ends before F, the pulse sends nothing at all.
       Otherwise L is below that gate, and the beat of gate L carries ``tlast`` instead
   * - F > L
     - No gate of the beam is reported until the next window beat or reset. Every gate is still
       updated and written back
   * - a reset between a window beat and the samples it was meant for
     - The window is lost with the rest of the configuration, so those samples are reported at
       every gate, as with F = 0 and L = 255
   * - a SRAM read and write in one cycle
     - Cannot occur, because reads and writes use different cycles of the frame

The bench compares moment beats for each ``tid`` in order and never across beams.


Reset
-----

A reset cancels every transfer from the cycle in which ``rst_n`` falls. Beats accepted on
``s_axis`` and not yet emitted as moments, and moment beats not yet taken on ``m_axis``, are
lost, and ``m_axis_tvalid`` may fall without a transfer. The source must not rely on a beat
offered while ``rst_n`` is low, and must resend it after the reset.

The shortest ``rst_n`` pulse that is honoured is 16 cycles. Counting the first rising edge of
``clk`` at which ``rst_n`` is low as edge 1, the reset inputs of every register group fall after
edge 9, and ``s_axis_tready`` and ``m_axis_tvalid`` are low after edge 10. With a pulse of 16
cycles or more they are therefore low before ``rst_n`` rises.

Counting the first edge at which ``rst_n`` is high again as edge 1, the reset inputs of every
register group rise after edge 24, and ``s_axis_tready`` rises after edge 25. A beat offered in
the first cycle after ``rst_n`` rises is held off until then, and is then accepted and kept.
These counts follow from the two synchronizer stages, the 16-cycle stretch and the six reset
pipeline stages. The top's smoke testbench, which counts the cycle in which ``rst_n`` changes
as cycle 1, sees ``s_axis_tready`` low in cycle 11 and high again in cycle 26 on commit ba4b184.

After reset each partition takes 256 cycles to zero its state words and admits no gate-pulse
until then. Configuration beats are written during this zero-fill as at any other time, and each
FIFO holds up to four sample beats until it ends.

Configuration is lost at every reset. lambda, delta and the steering vector are zero until a
configuration packet for the beam is written, and the source must send a complete packet to
every beam after every reset, before the beam's first sample. Samples processed without one use
the zero values, and their outputs are still exactly those of the model. The window returns to
F = 0 and L = 255, and a beam that needs a narrower window must get its beat of index 2 again
after the reset.

Every state word is zero after a reset, so the first pulse after a reset needs no restart flag.


Scan
----

In functional mode ``scan_en`` is 0. In scan shift ``scan_en`` is 1, ``clk`` runs at 100 MHz,
``scan_in[k]`` feeds chain k, and ``scan_out[k]`` gives its end. The SRAMs are held disabled
while ``scan_en`` is 1, so their contents survive a shift. Every flip-flop takes scan data during
a shift, so the block must be reset before functional traffic resumes.
