TCC verification
================

The block is verified at its ports by one self-checking testbench, ``tcc_tb``, and a reference model written from the TCC interface alone. The bench never looks inside the design. It drives both hit lanes, the AHB-Lite slave and the output port, and every output word is compared with the model. Sign-off runs it on the RTL and on the netlists with ``signoff run signoff/tcc.toml``, and ``--only design,bench`` runs just the RTL.

Testbench
---------

The core clock runs at the period given by ``+period_ns`` (12.475 ns), and ``hclk`` at 20 ns from a start 3.7 ns late. The ratio is not rational, so the phase between the two clocks sweeps through every value during a run. Every run starts by driving both resets low from high, so a gate-level run that starts from random values or all ones sees a real falling edge before anything is judged. The bench then waits for both ``hit*_ready`` to rise, reads ``STATUS`` and ``PEAKS``, and loads the calibration word of every channel that the run will hit.

Each lane driver plays a queue of words and holds valid and data until the transfer. The driver is dropped by a core reset like a channel receiver, so both lanes restart at a crossing boundary. A monitor groups the accepted words into crossings by counting markers on each lane, as the block does. The AHB-Lite master issues single or pipelined transfers, with IDLE, BUSY and SEQ transfers and random write data outside the data phase. The output sink drives ``cluster_ready`` high, low, random at a given duty or alternating.

The reference model is the package ``tcc_model``. It implements time correction, the saturating histogram, window sums, the candidate rule, the ``PEAKS`` kept peaks, cluster boundaries, energy, weighted time and the time division, and the ranking of both lanes' clusters into a header and up to eight cluster words. It reads ``PEAKS`` from the register, so it follows whatever parameter the block was built with. At the start of every run the model is checked against the three worked examples of the TCC interface (time correction, the tie example and the single-hit cluster), and a mismatch fails the run.

When a header arrives, the oldest complete crossing is evaluated and every word of it must match. Two inputs can be legally uncertain, and the scoreboard tries each legal choice.

* Threshold. A crossing may use any written value from the last one whose OKAY came before the crossing's first accepted word, up to the last write begun before its header. Values must be used in write order, so the scoreboard keeps the lowest index that matches and never goes back.
* Calibration. A hit may use the old or the new word when it is accepted during a calibration write, or up to 64 cycles before the write's address phase, because the block may read the word a few cycles after it accepts the hit. Hits that are interchangeable are grouped, so a burst of 40 hits on one channel costs 41 model evaluations and not 2^40. A mixture of the two words matches no choice and fails.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Rule
   * - Output words
     - Each crossing gives a header and ``min(8, found)`` cluster words equal to the model's, in order, with the crossing number counted from 0 after a core reset
   * - Output handshake
     - A word offered with ``cluster_ready`` low stays valid and unchanged until taken. With ``cluster_ready`` high for four edges, the words of one crossing have no gap
   * - Crossing interval
     - When crossing n started right after the marker of crossing n-1, crossing n+1 is not accepted within 256 cycles of crossing n's first word
   * - Core reset
     - ``hit0_ready``, ``hit1_ready`` and ``cluster_valid`` are low 0.1 ns after ``core_rst_n`` falls and at every edge while it is low. Neither ready rises within 240 cycles of the release, because the clear of 256 entries is specified at about 260 cycles
   * - Fabric reset
     - ``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY 0.1 ns after ``hresetn`` falls and at every edge while it is low
   * - AHB responses
     - ERROR takes two cycles. Illegal size, alignment or address, and a transfer during a core reset, get ERROR. A transfer whose data phase meets a falling core reset gets ERROR. A transfer within 8 ``hclk`` cycles after the core reset ends may get ERROR, and any other gets OKAY. IDLE and BUSY get a zero-wait OKAY. ``ahb_hreadyout`` is high with no transfer in progress. No transfer waits more than 200 cycles
   * - Register reads
     - ``CONTROL``, ``THRESHOLD``, ``PEAKS`` and calibration words read what was last written. A ``STATUS`` bit reads 1 once its lane's ready has risen and 0 before
   * - Counters
     - When the block is idle, ``CROSSINGS`` and ``CLUSTERS`` equal the words taken at the output, and ``DROPPED0`` and ``DROPPED1`` the model's dropped hits
   * - Drain and watchdog
     - Every accepted crossing is sent within 40,000 cycles, and a run ends within 4 ms of simulated time

Runs
----

Each run is one entry of the bench's plusargs. The RTL runs take 0.05 to 0.4 s of processor time each.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it covers
   * - ``workload``
     - All 512 channels get random calibration words, then ten back-to-back crossings of 256 hits per lane with random channels and energies that survive the time window, and ``cluster_ready`` high. The average interval between crossing starts over crossings 1 to 9 is printed as ``FIGURE crossing_cycles``, and every interval in that window must be exactly 256 cycles. An idle window of 1,000 cycles with no accepted word follows. Both windows are printed in ns for the power measurement
   * - ``same_bin``
     - Same-bin hits at distances 1 to 4, made of other hits or of idle cycles, bursts and alternating neighbours. Both sums saturate, and the energy sum reaches exactly 16,383 or passes it by one. The last four hits of a 303-word crossing and the first four of a 4-word crossing go to one bin, then the next crossing starts at once in region 7, bins 29 to 31, which the search clears last
   * - ``crossings``
     - Short crossings back to back, marker-only crossings on either lane and on both, dropped hits with ``t`` of -1 and 512 and beyond, dropped hits carrying the marker on both lanes, words with neither hit nor last, crossings of 260 to 400 words, and calibration words with full gain, zero gain and the largest walk slope
   * - ``backpressure``
     - A stall of 3,000 cycles while eight crossings arrive, each with ``PEAKS`` clusters in every region, random ``cluster_ready`` at 25% and 75%, alternating ready, a stall that starts on the edge where both lanes swap banks while the next crossing of 200 words fills, and ready dropped while a header is offered
   * - ``peaks``
     - The tie example (two clusters at peaks 4 and 9), the worked cluster example, a window plateau of nine bins (candidates 9, 12 and 15), two equal bins, peaks at bins 0, 1, 30 and 31, the five-bin window trap of the Design review, peaks three and two bins apart, eight candidates with ties at the ``PEAKS`` cut, window sums equal to the threshold, thresholds 0, 49,148 and 65,535, more than eight clusters with energy ties across lanes, regions and peaks, and random sparse regions near the threshold
   * - ``skew``
     - Lane 1 starts five crossings 1,500 cycles behind lane 0. Then pairs of threshold writes, back to back and in quick succession, land while lane 0 is a crossing ahead, with three-peak ladders in two regions of each lane so that every threshold gives a different cluster count. Finally a calibration write meets 40 hits of its channel on consecutive cycles, on each lane, followed by hits after the OKAY and a read of the word while hits read it
   * - ``core_reset``
     - A core reset that falls between the two lanes' markers of a crossing while the output holds earlier crossings, ERROR responses during the reset, a hit word and a ``THRESHOLD`` write in the first cycle after it, ``STATUS`` during and after the clear, counters and registers after the reset, and calibration words kept. Core reset pulses of 4 ns, under one period, fall 1 to 4 ``hclk`` cycles into a calibration write and must give ERROR, and the word reads back old or new. One more pulse straddles a core clock edge during traffic
   * - ``fabric_reset``
     - A fabric reset during traffic, after which traffic and registers go on unchanged, a write presented during the reset that must not be taken, and writes and reads cut by ``hresetn`` 0 to 10 cycles into their data phase. Each is followed by a write and a read in the first cycles after the reset, which must be served, and the cut write must have been done whole or not at all
   * - ``registers``
     - Reset values, read and write of every register, reserved bits, writes to ``STATUS`` and ``PEAKS``, every illegal size, misaligned addresses, the reserved range 0x020 to 0x7FC, IDLE, BUSY and unselected transfers, an address phase with ``ahb_hready`` low, twelve pipelined transfers with SEQ and an ERROR among them, calibration read-back on both lanes with every address bit in both states, counting and clearing the counters, and ERROR during a core reset
   * - ``random``
     - Seeds 1 and 2. Forty-eight crossings of 0 to 280 words with random gaps, words with no hit and dropped markers, lane skew up to 400 cycles, random calibration on a sixth of the channels, threshold writes during traffic (single and back to back), calibration writes during traffic to channels that no queued hit uses, and every ``cluster_ready`` pattern

Named cases
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Run
   * - Tie rule (energy 101 in bin 5 and 100 in bin 9, threshold 50)
     - ``peaks``, two clusters at peaks 4 and 9
   * - Search stall right after a bank swap
     - ``backpressure``
   * - Threshold writes during lane skew
     - ``skew``, and ``random``
   * - Core reset status in the fabric domain
     - ``core_reset`` (ERROR during the reset, and the 4 ns pulses), ``registers``
   * - Core reset during a calibration write
     - ``core_reset``, four positions in the data phase

Design review findings
----------------------

The rows are numbered as in the Design review.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - No.
     - Coverage in the bench
   * - 1
     - Every run starts from a core reset, so the gate-level runs from all ones and random starts check the bank clear. ``core_reset`` checks a reset in mid-traffic and the 240-cycle ready bound
   * - 2
     - ``same_bin``, the same bin on both banks across the swap
   * - 3
     - ``crossings``, and the dropped markers of ``random``
   * - 4
     - ``core_reset``, the reset between the two lanes' markers
   * - 5
     - ``fabric_reset`` for the handshake, ``core_reset`` for the short pulses
   * - 6, 7, 11, 12
     - Layout, timing and size. Not in the bench
   * - 8
     - ``peaks``, the five-bin window trap and the peaks at region edges
   * - 9, 17
     - ``skew``
   * - 10
     - ``skew``, the calibration write against 40 consecutive reads
   * - 13
     - ``backpressure``, the stall on the swap edge
   * - 14
     - ``peaks``, the tie example and the plateaus
   * - 15
     - ``core_reset``, the short pulses during an access
   * - 16
     - ``core_reset`` checks the word after a pulse during a write. The timing of the macro's setup window cannot be simulated at RTL

Not covered
-----------

Test mode and scan are held off (``test_mode`` and ``scan_en`` at 0), so the clock mux, scan shift and the reset bypass are left to the scan simulation. Clock gating is seen only through ``CONTROL``, and idle power is measured elsewhere on the workload's windows. Only the delivered ``PEAKS`` is simulated, because the bench may not override parameters. The latency is judged only by the drain time-out. The crossing number and the counters never wrap in these short runs. Counters are read only while the block is idle, so the rules for a read or a clear in the cycle of a count are not exercised. A counter clear cut by a fabric reset is not checked. The random run writes calibration words only to channels that no queued hit uses, so calibration races are covered by the two channels of ``skew`` alone. The clock ratio is the nominal one.
