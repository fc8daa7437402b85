TCC interface
=============

The time-histogram cluster concentrator (TCC) takes hits from 512 channels on two lanes of 256 channels, builds a time histogram for each of the 16 regions of every accepted crossing, finds peaks in it, forms a cluster around each peak and sends the eight highest-energy clusters of the crossing to the link formatter. This document gives what is seen at the ports and registers. It is the reference for the testbench and the reference model, so every rule that a check needs is stated here once.

Ports
-----

Inputs are sampled and outputs change on the rising edge of the clock named in the table. Both resets are active low and asserted asynchronously. ``core_rst_n`` may be released at any time, ``hresetn`` only synchronously to ``hclk`` (see Resets).

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 80.16 MHz (12.475 ns)
   * - ``core_rst_n``
     - in
     - 1
     -
     - Core reset
   * - ``hit0_valid``, ``hit1_valid``
     - in
     - 1
     - core_clk
     - Lane word valid
   * - ``hit0_data``, ``hit1_data``
     - in
     - 32
     - core_clk
     - Lane word
   * - ``hit0_ready``, ``hit1_ready``
     - out
     - 1
     - core_clk
     - Lane ready
   * - ``cluster_valid``
     - out
     - 1
     - core_clk
     - Output word valid
   * - ``cluster_data``
     - out
     - 64
     - core_clk
     - Output word
   * - ``cluster_ready``
     - in
     - 1
     - core_clk
     - Output ready
   * - ``hclk``
     - in
     - 1
     -
     - Fabric clock, at most 50 MHz, asynchronous to ``core_clk``. It may stop while no transfer is in progress.
   * - ``hresetn``
     - in
     - 1
     - hclk
     - Fabric reset, released synchronously to ``hclk``
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - hclk
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     -
     - hclk
     - AHB-Lite slave outputs
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode, 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     - core_clk
     - Scan shift enable, 0 in functional operation
   * - ``scan_in[7:0]``
     - in
     - 8
     - core_clk
     - Scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - 8
     - core_clk
     - Scan chain outputs, driven low in the RTL and connected to the chains by scan insertion

The block parameter ``PEAKS`` is the number of peaks kept in each region. It is 4 in the delivered block, and legal values are 2 to 6.

Both valid/ready ports transfer a word on a rising edge where valid and ready are both high. A sender that raises valid keeps it high and the word stable until the transfer. The block follows the same rule on ``cluster_valid``. Ready may change in any cycle.

Hit lanes
---------

Lane 0 (``hit0_*``) carries channels 0 to 255 and lane 1 (``hit1_*``) channels 256 to 511. Each lane covers eight regions of 32 channels.

.. list-table:: Lane word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31
     - ``last``
     - Marks the last word of the crossing on this lane
   * - 30
     - ``hit``
     - 1 for a hit, 0 for a word that carries no hit
   * - 29:27
     - ``region``
     - Region within the lane, 0 to 7
   * - 26:22
     - ``channel``
     - Channel within the region, 0 to 31
   * - 21:10
     - ``time``
     - Raw time, unsigned
   * - 9:0
     - ``energy``
     - Raw energy, unsigned

A crossing on a lane is the sequence of words up to and including the word with ``last`` set. The marker rides on the last hit, so a crossing with 256 hits takes 256 words. A crossing with no hits on a lane is one word with ``last`` set and ``hit`` clear. A word with both ``last`` and ``hit`` clear is accepted and has no effect.

The two lanes are paired by counting crossings: the n-th crossing of lane 0 and the n-th crossing of lane 1 form crossing n of the block. The channel receivers send only accepted crossings, share ``core_rst_n``, and start both lanes at a crossing boundary after it is released. The block has no way to detect lanes that are out of step.

A lane accepts any number of words in a crossing. Crossings of up to 256 words per lane are absorbed at one crossing every 256 cycles (see Throughput).

Function
--------

This section defines the output for a given set of hits, calibration words and threshold. The reference model follows it exactly.

Time correction
~~~~~~~~~~~~~~~

Each channel has a calibration word, addressed by lane and by ``{region, channel}`` (0 to 255 within the lane).

.. list-table:: Calibration word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:20
     - ``gain``
     - Energy gain, unsigned with 11 fraction bits (0x800 is 1.0)
   * - 19:12
     - ``slope``
     - Time-walk slope, unsigned
   * - 11:0
     - ``offset``
     - Time offset, unsigned

For a hit with raw energy ``e`` and raw time ``r``, in exact integer arithmetic:

* ``E = min(511, (e * gain) >> 11)``
* ``t = r - offset - ((slope * (511 - E)) >> 8)``, a signed value

A hit with ``t < 0`` or ``t > 511`` is dropped. It is counted in the lane's ``DROPPED`` register and otherwise ignored, except that a dropped hit with ``last`` set still ends the crossing, as a marker-only word would. A kept hit goes to bin ``t >> 4`` (0 to 31) of its region, with fine time ``t & 15``.

Example: ``e = 300``, ``gain = 0x900`` (1.125), ``r = 1000``, ``offset = 600``, ``slope = 64``. Then ``E = min(511, 337) = 337``, ``t = 1000 - 600 - ((64 * 174) >> 8) = 400 - 43 = 357``, bin 22, fine time 5.

Histogram
~~~~~~~~~

For each crossing, each region has 32 bins. Bin ``b`` holds an energy sum ``H[b]`` (14 bits) and a weighted fine-time sum ``F[b]`` (18 bits). Every kept hit adds ``E`` to ``H`` and ``E * fine`` to ``F`` of its bin. Both sums saturate: ``H[b] = min(16383, sum of E)`` and ``F[b] = min(262143, sum of E * fine)``. The result does not depend on the order of the hits. Every crossing starts from empty bins.

Peak search
~~~~~~~~~~~

Within each region, with ``H`` taken as 0 outside bins 0 to 31, the window sum is ``W[b] = H[b-1] + H[b] + H[b+1]`` for ``b`` in 0 to 31, and ``W`` is 0 outside that range.

Bin ``b`` passes the local-maximum test when ``W[b]`` is greater than the threshold and at least equal to each of ``W[b-2]``, ``W[b-1]``, ``W[b+1]`` and ``W[b+2]``. Bin ``b`` is a candidate when it passes the test and neither ``b-1`` nor ``b-2`` is a candidate. Candidates are therefore at least three bins apart, and a plateau gives its lowest bin.

Example: with a threshold of 50, energy 101 in bin 5 and 100 in bin 9 give ``W[4..6] = 101``, ``W[7] = 0`` and ``W[8..10] = 100``. Bins 4 and 9 are candidates. Bins 5 and 6 pass the test but follow candidate 4, and bin 10 follows candidate 9.

Of the candidates, the ``PEAKS`` with the highest ``W`` are kept. Among equal ``W`` the lower bin is kept.

Clusters
~~~~~~~~

Each bin of the region joins its nearest kept peak, and a bin half way between two peaks joins the lower one. With kept peaks ``p1 < p2 < ... < pk`` (by bin), cluster ``i`` covers bins ``lo(i)`` to ``hi(i)``, where ``lo(1) = 0``, ``hi(k) = 31``, ``hi(i) = (p(i) + p(i+1)) >> 1`` and ``lo(i+1) = hi(i) + 1``. Note that the whole region is shared out, including bins far from any peak.

For cluster ``i``:

* energy ``A = sum of H[b]`` over its bins (19 bits)
* weighted time ``T = sum of (16 * b * H[b] + F[b])`` over its bins (28 bits)
* time ``= min(16383, (32 * T) / A)``, rounded down, in units of 1/32 of a corrected time unit (9 integer and 5 fraction bits). ``A`` is never 0, because the cluster contains its peak's window, whose sum is above the threshold.

A region with no candidate gives no cluster.

Sorting and output
~~~~~~~~~~~~~~~~~~

All clusters of crossing n, from both lanes, are ranked by falling energy ``A``. Ties go to the lower lane, then the lower region, then the lower peak bin. The block sends one header word for the crossing and then the first ``min(8, found)`` clusters of that ranking, one word each. Crossings are sent in order, and every crossing gives a header, also one with no cluster.

.. list-table:: Header word (``cluster_data[63] = 1``)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63
     - ``header``
     - 1
   * - 62:47
     - ``crossing``
     - Crossing number, 0 for the first crossing after a core reset, wrapping at 65536
   * - 46:40
     - ``found``
     - Clusters found in the crossing, both lanes (at most 16 times ``PEAKS``)
   * - 39:36
     - ``sent``
     - Cluster words that follow, ``min(8, found)``
   * - 35:0
     -
     - 0

.. list-table:: Cluster word (``cluster_data[63] = 0``)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63
     - ``header``
     - 0
   * - 62
     - ``lane``
     - Lane of the cluster
   * - 61:59
     - ``region``
     - Region within the lane
   * - 58:54
     - ``peak``
     - Bin of the peak
   * - 53:35
     - ``energy``
     - Cluster energy ``A``
   * - 34:21
     - ``time``
     - Cluster time, 9 integer and 5 fraction bits
   * - 20:0
     -
     - 0

Worked example: one hit on lane 1, region 3, with ``E = 200`` in bin 10 at fine time 8, threshold 100, and nothing else in the crossing. ``W[9..11] = 200``, so bin 9 is the only candidate. Its cluster covers bins 0 to 31, with ``A = 200`` and ``T = 16 * 10 * 200 + 200 * 8 = 33600``, so the time is ``32 * 33600 / 200 = 5376`` (168.0). The crossing gives a header with ``found = 1`` and ``sent = 1``, then the word with lane 1, region 3, peak 9, energy 200, time 5376.

Throughput and latency
----------------------

Inside a lane, words are filled into the histogram one per cycle, in order. A crossing's histogram is searched while the next crossing fills. The search of crossing n starts once its last word has been filled and at least 256 cycles after the search of crossing n-1 started, and the first word of crossing n+1 is filled no earlier than that start. A lane holds at most 12 words that it has accepted and not yet filled, and ``hit*_ready`` is low while it cannot take more.

With crossings of 256 words per lane, back to back, and ``cluster_ready`` held high, the lanes accept one crossing every 256 cycles with no idle cycle on ``hit*_ready`` while each lane starts crossing n within 48 cycles of the other. A lane that is further ahead can be held, with ``hit*_ready`` low, but it stays at least 48 cycles ahead. The lane behind is not held, so the block still takes one crossing every 256 cycles. A shorter crossing waits inside the lane, so the searches of successive crossings start at least 256 cycles apart.

The header of crossing n is sent some hundreds of cycles after the last word of crossing n has been accepted on both lanes. The latency is not fixed, and the testbench does not check it beyond a time-out. The output words of one crossing follow each other on consecutive cycles while ``cluster_ready`` is high.

When ``cluster_ready`` stays low, the block stops in order: the output, the sorter, the cluster queues, the search and finally the lane inputs. No hit and no cluster is ever dropped because of back-pressure.

Registers
---------

The registers are reached through the AHB-Lite slave. Only 32-bit transfers to word-aligned addresses are legal. Each transfer is taken to the core domain and back, so the slave inserts wait states (at 50 MHz, 6 to 10 for a register and 8 to 13 for a calibration word) before the last cycle of every non-idle transfer. Reserved bits read as 0 and are ignored on write.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``CONTROL``
     - read/write
     - 0
     - Bit 0 ``GATE_OPEN``: 1 holds the three core root clock gates open
   * - 0x004
     - ``STATUS``
     - read
     - 0
     - Bit 0: lane 0 has finished its bank clear after reset. Bit 1: the same for lane 1
   * - 0x008
     - ``THRESHOLD``
     - read/write
     - 100
     - Bits 15:0: peak threshold. A read returns the last value written
   * - 0x00C
     - ``PEAKS``
     - read
     - ``PEAKS``
     - Bits 2:0: the ``PEAKS`` parameter
   * - 0x010
     - ``CROSSINGS``
     - read, write clears
     - 0
     - Header words sent
   * - 0x014
     - ``CLUSTERS``
     - read, write clears
     - 0
     - Cluster words sent
   * - 0x018
     - ``DROPPED0``
     - read, write clears
     - 0
     - Hits dropped by lane 0
   * - 0x01C
     - ``DROPPED1``
     - read, write clears
     - 0
     - Hits dropped by lane 1
   * - 0x800 to 0xBFC
     - ``CAL0``
     - read/write
     - undefined
     - Calibration word of lane 0, channel ``(address - 0x800) / 4``
   * - 0xC00 to 0xFFC
     - ``CAL1``
     - read/write
     - undefined
     - Calibration word of lane 1, channel ``(address - 0xC00) / 4``

The counters are 32 bits wide and wrap. A word counts when it is transferred on the output port. A write to a counter clears it, whatever the write data.

The calibration words are held in SRAM and are not cleared by any reset, so their value after power-up is undefined. Software loads every channel's word before it sends hits. A core reset never changes a calibration word.

AHB-Lite responses
~~~~~~~~~~~~~~~~~~

A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high (NONSEQ and SEQ are treated alike). IDLE and BUSY transfers get a zero-wait OKAY. ``ahb_hreadyout`` is high whenever no transfer is in progress, apart from the cycles after a fabric reset described under Resets.

A transfer gets the two-cycle ERROR response, and has no effect, when:

* ``ahb_hsize`` is not 3'b010 or ``ahb_haddr[1:0]`` is not 0;
* the address is in 0x020 to 0x7FC;
* the core domain is in reset (see Resets).

A write to ``STATUS`` or ``PEAKS`` gets OKAY and has no effect. The write data is taken in the cycle after the address phase, as AHB-Lite defines. Every transfer that no hit holds gets its response within 16 ``hclk`` cycles of its address phase.

Resets
------

Core reset
~~~~~~~~~~

While ``core_rst_n`` is low, ``hit0_ready``, ``hit1_ready`` and ``cluster_valid`` are low, and every crossing in the block is lost. The registers return to their reset values, the crossing number to 0 and the counters to 0. Calibration words keep their values. ``cluster_ready`` is ignored.

After ``core_rst_n`` rises, each lane writes zero to every bin of both histogram banks. Its ``STATUS`` bit then reads 1, and its ``hit*_ready`` rises one core cycle later, 259 to 261 core cycles after ``core_rst_n`` rises. The first word that each lane accepts after a core reset must be the first word of a crossing, and both lanes restart at the same crossing.

A core reset of any length, down to a pulse shorter than one clock period, resets the whole core domain.

While the core domain is in reset, the AHB slave answers every transfer with ERROR and starts nothing. The reset state is seen in the fabric domain within three ``hclk`` edges after ``core_rst_n`` falls, and is seen to end after a synchronizer delay. A transfer whose address phase comes within 8 ``hclk`` cycles after ``core_rst_n`` rises may still get ERROR (with no effect). These cycles count ``hclk`` edges, also when ``hclk`` was stopped. A later transfer is served normally. A transfer in progress when ``core_rst_n`` falls gets ERROR, unless its response ends by the third ``hclk`` edge after the fall, when it may still get OKAY. Either way it was performed before the reset or not at all, so a register reads its reset value after the reset.

Fabric reset
~~~~~~~~~~~~

``hresetn`` is released synchronously to ``hclk``, as AHB-Lite requires of ``HRESETn``. While ``hresetn`` is low, ``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY, and the slave takes no transfer. The slave leaves reset two or three ``hclk`` cycles after ``hresetn`` rises, and ``ahb_hreadyout`` is low during those cycles, so a transfer presented then waits until the slave can take it. This relies on ``ahb_hready`` following the TCC's ``ahb_hreadyout`` in those cycles (see the integration notes). The core domain goes on with its traffic, and the registers keep their values. A transfer in progress when ``hresetn`` falls is either performed once, whole, or not at all (a read result is discarded). It never disturbs a later transfer. After ``hresetn`` rises, the slave starts no new access until the core domain has finished any such transfer. A transfer in the first cycle after the reset is taken and served, possibly with extra wait states.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Hits to the same bin of one crossing, on any cycles including consecutive ones
     - Every hit is added. The sums are exact, up to saturation.
   * - The last hits of crossing n and the first hits of crossing n+1 to the same bin
     - They go to different banks and never mix. Crossing n+1 starts from empty bins.
   * - Hits of crossing n+2 to bins that the search of crossing n has not finished clearing
     - The hits see empty bins.
   * - Calibration write to a channel while hits of that channel are processed
     - Each hit uses either the old or the new word, never a mixture. The write lands between two reads of the channel, so the hits read before it use the old word and those read after it the new one. Hits accepted after the write's OKAY response use the new word. The write is held while a hit reads the same channel, so it completes once no hit of that channel is read in a cycle. A write to a channel that no hit reads gets its OKAY within 16 ``hclk`` cycles of its address phase, whatever the traffic on the lanes.
   * - Calibration read of a channel while hits read it
     - The read returns the stored word.
   * - ``THRESHOLD`` write while crossings are being searched
     - Both lanes search each crossing with the same threshold. Successive crossings use the written values in the order of the writes, and a value can be skipped when a later write replaces it before any lane has used it. A value written while no crossing is in the block is used from the next crossing on.
   * - Read of a counter in the cycle in which it counts
     - The read returns the value either before or after that count (order free). The count is never lost.
   * - Write (clear) of a counter in the cycle in which it counts
     - The counter reads 0 afterwards. That count is lost.
   * - AHB transfer during a core reset, or during a fabric reset
     - See Resets.

Test mode
---------

In functional operation ``test_mode`` and ``scan_en`` are 0. With ``test_mode`` at 1, the fabric logic is clocked by ``core_clk`` and the reset synchronizers are bypassed, so both resets act directly. With ``scan_en`` at 1 as well, the eight scan chains shift at up to 20 MHz from ``scan_in`` to ``scan_out``. Scan chains and the test behaviour are described in the specification.
