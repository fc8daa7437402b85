TCC verification
================

The block is tested at its ports by one self-checking testbench, ``tcc_tb``, and a reference model written from the TCC interface alone. The bench never looks inside the design. It drives both hit lanes, the AHB-Lite slave and the output port, and every output word is compared with the model. Sign-off runs it on the RTL and on the netlists with ``signoff run signoff/tcc.toml``, and ``--only design,bench`` runs just the RTL.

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
   * - Lane hold
     - The bench keeps the earliest fill schedule of each lane: one word per cycle, with a crossing's search starting after its last word and at least 256 cycles after the previous search, and a crossing's first word filled no earlier than that start. A lane never holds more than 12 accepted words ahead of this schedule. Each run prints the most words that each lane held
   * - Core reset
     - ``hit0_ready``, ``hit1_ready`` and ``cluster_valid`` are low 0.1 ns after ``core_rst_n`` falls and at every edge while it is low. Neither ready rises within 240 cycles of the release, because the ready is specified to rise 259 to 261 cycles after it (TCC interface, Core reset)
   * - Fabric reset
     - ``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY 0.1 ns after ``hresetn`` falls and at every edge while it is low
   * - AHB responses
     - ERROR takes two cycles. Illegal size, alignment or address, and a transfer during a core reset, get ERROR. A transfer whose data phase meets a falling core reset gets ERROR. A transfer within 8 ``hclk`` cycles after the core reset ends may get ERROR, and any other gets OKAY. IDLE and BUSY get a zero-wait OKAY. ``ahb_hreadyout`` is high with no transfer in progress. No transfer waits more than 200 cycles
   * - Calibration write time
     - A calibration write to a channel that no hit has read since the last core reset gets its OKAY within 16 ``hclk`` cycles of its address phase, as the TCC interface requires. Writes that may get ERROR near a core reset, and writes within 64 cycles of the end of a fabric reset, are left out. Each run prints how many writes it timed and the longest time
   * - Register reads
     - ``CONTROL``, ``THRESHOLD``, ``PEAKS`` and calibration words read what was last written. A ``STATUS`` bit reads 1 once its lane's ready has risen and 0 before
   * - Counters
     - When the block is idle, ``CROSSINGS`` and ``CLUSTERS`` equal the words taken at the output, and ``DROPPED0`` and ``DROPPED1`` the model's dropped hits
   * - Drain and watchdog
     - Every accepted crossing is sent within 40,000 cycles, and a run ends within 4 ms of simulated time

The lane-hold check had never failed, so its bound can be lowered with ``+lane_hold`` (12 by default, the value of the TCC interface) to see it fail. ``make lane-hold-selftest`` lets sign-off build the bench and run every run with the bound of 12, which must pass. It then repeats sign-off's command line for ``same_bin`` with ``+lane_hold=4``, and passes only if that run ends in BENCH FAIL with the lane-hold error and no other error. With the bound left at 12 (``LANE_HOLD_CUT=12``) the target fails, as it must.

In the sign-off bench run (``--only bench``) no lane held more than 10 words, two below the bound. ``backpressure``, ``crossings``, ``fabric_reset``, ``same_bin``, ``skew`` and both ``random`` runs reach 10 words on both lanes, ``core_reset`` reaches 10 on lane 0, ``registers`` 9, and ``peaks`` and ``workload`` 1. In ``make lane-hold-selftest``, ``same_bin`` with the bound of 4 fails at core cycle 1097, where both lanes hold 5 words. Repeated by hand with other bounds, it passes with 10 and fails with 9.

Runs
----

Each run is one entry of the bench's plusargs. In the sign-off bench run (``--only bench``), the RTL runs take 0.06 to 0.54 s of processor time each, and 2.8 s together.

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
     - Short crossings back to back, marker-only crossings on either lane and on both, dropped hits with ``t`` of -1 and 512 and beyond, dropped hits carrying the marker on both lanes, words with neither hit nor last, crossings of 260 to 400 words, and calibration words with full gain, zero gain and the largest walk slope. Then 32 short crossings start 0 to 40 cycles after the lanes have drained, with ``hit*_valid`` toggling in the first words (alternating, in pairs, random, in bursts and with a late second word). Some of them arrive during a calibration read that wakes lane 0, and half are followed by two 20-word crossings that must wait for the search of the one before
   * - ``backpressure``
     - A stall of 3,000 cycles while eight crossings arrive, each with ``PEAKS`` clusters in every region, random ``cluster_ready`` at 25% and 75%, alternating ready, a stall that starts on the edge where both lanes swap banks while the next crossing of 200 words fills, and ready dropped while a header is offered
   * - ``peaks``
     - The tie example (two clusters at peaks 4 and 9), the worked cluster example, a window plateau of nine bins (candidates 9, 12 and 15), two equal bins, peaks at bins 0, 1, 30 and 31, the five-bin window trap of the Design review, peaks three and two bins apart, eight candidates with ties at the ``PEAKS`` cut, window sums equal to the threshold, thresholds 0, 49,148 and 65,535, more than eight clusters with energy ties across lanes, regions and peaks, and random sparse regions near the threshold. The ranking is tested with pairs of cluster energies that first differ in one 4-bit group of the 19-bit energy, for every group. One lane sends one cluster of each of four pairs, and the other lane sends the partners 300 cycles later, one above or one below, so that each partner meets its pair at every place of the top eight. Large clusters are built from bins that fall away from bin 15 on both sides, which gives a single candidate. Equal energies in one region, where the higher peak has the larger window sum, and ties and near ties across lanes with lane 0 starting 100 to 400 cycles late, test the tie rules
   * - ``skew``
     - Lane 1 starts five crossings 1,500 cycles behind lane 0. Then pairs of threshold writes, back to back and in quick succession, land while lane 0 is a crossing ahead, with three-peak ladders in two regions of each lane so that every threshold gives a different cluster count. Then a calibration write meets 40 hits of its channel on consecutive cycles, on each lane, followed by hits after the OKAY and a read of the word while hits read it. Finally six crossings of 251 words per lane keep both lanes reading a hit in every cycle while fourteen writes and two reads go to one channel of each lane that no hit uses, so the write time bound is tested under full load
   * - ``core_reset``
     - A core reset that falls between the two lanes' markers of a crossing while the output holds earlier crossings, ERROR responses during the reset, a hit word and a ``THRESHOLD`` write in the first cycle after it, ``STATUS`` during and after the clear, counters and registers after the reset, and calibration words kept. Core reset pulses of 4 ns, under one period, fall 1 to 4 ``hclk`` cycles into a calibration write and must give ERROR, and the word reads back old or new. Sixteen resets fall 1 to 420 cycles after both lanes have ended a crossing of 248 words, while both searches run and after they end, with the clock gates free or held open by ``CONTROL``. Each is a 4 ns pulse or three periods long, and the first crossing after it must match the model. Eight more resets fall 0 to 7 ``hclk`` cycles into a calibration write that 60 consecutive hits of its channel hold back, on both lanes. After each, a first write to another channel must read back, the held word must read old or new, and the eight words whose address differs in one bit must be unchanged. One more pulse straddles a core clock edge during traffic
   * - ``fabric_reset``
     - A fabric reset during traffic, after which traffic and registers go on unchanged, a write presented during the reset that must not be taken, and writes and reads cut by ``hresetn`` 0 to 10 cycles into their data phase. Each is followed by a write and a read in the first cycles after the reset, which must be served, and the cut write must have been done whole or not at all
   * - ``registers``
     - Reset values, read and write of every register, reserved bits, writes to ``STATUS`` and ``PEAKS``, every illegal size, misaligned addresses, the reserved range 0x020 to 0x7FC, IDLE, BUSY and unselected transfers, an address phase with ``ahb_hready`` low, twelve pipelined transfers with SEQ and an ERROR among them, calibration read-back on both lanes with every address bit in both states, counting and clearing the counters, and ERROR during a core reset. The read-back is repeated with the lanes read in turn and writes between the reads, once with the clock gates held open and once during traffic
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
     - ``core_reset``, four positions in the data phase, and eight positions in a write held by hits of its channel
   * - Core reset pulse just after a register write's address phase
     - ``core_reset``, 168 writes to ``THRESHOLD`` and ``CONTROL``, each with a pulse of 0.3, 0.8, 3 or 8 ns starting 0.2 to 10.2 ns after the address phase, at 24 phases of the core clock; the register must read its reset value afterwards, whatever the response
   * - Core reset pulse during a calibration write, from its address phase to 40 ns after it
     - ``core_reset``, 320 writes to channels 40 to 59 of both lanes over an old word, each with a pulse of 0.3, 0.8, 3 or 8 ns starting 0.2 to 39.7 ns after the address phase, at 24 phases of the core clock. Calibration words are not reset, so a write that the reset should have stopped stays visible. A write that got OKAY must read back; a pulse that falls before the write data is taken (the end of the data phase, 160 of the writes) must leave the old word, whatever the response. This includes the void access that the core side can start in a core reset's first edge with the held address and data
   * - ``hresetn`` released synchronously to ``hclk``
     - not a bench case: the constraint gate (``flow/sky130/ci_checks.tcl``, items ``hresetn_release_max`` and ``hresetn_release_min``) requires the path from ``hresetn`` to ``ahb_hreadyout`` to be an ``hclk`` path for setup and hold, and ``make ci-place-selftest`` shows it failing on constraints that bound ``hresetn`` by a maximum delay instead
   * - Calibration write under full load
     - ``skew``, and the write time check in every run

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

Mutants
-------

The mutant check of sign-off draws 30 mutants over the whole design and 20 more in control logic, and at least 26 and 14 of them must make some run fail. The table lists the six survivors of the first draw, with their numbers in the draw, and what now answers them. With these tests the same draw gives 27 of 30 and 19 of 20. A survivor that no test reaches stays on the list with the reason.

For the four that survive, we looked in the TCC interface for a case at the ports that could show them and found none. We also recorded every change of the outputs in all eleven runs, on the bench built around sign-off's mutant netlist with a port trace added, once with each of the four mutants and once with none. Mutants 8, 20 and 98 give exactly the trace of the unchanged design. Mutant 6 changes only the value of ``ahb_hrdata`` outside read responses.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Mutant
     - Answer
   * - 21: ``sync_reset_first_q`` stuck at 0 in ``tcc_reset_control``, so the synchronously asserted copy of the core reset never asserts
     - Caught by ``core_reset``. After a reset that falls one ``hclk`` cycle into a held calibration write on lane 1, a word reads back with the value of the channel whose address differs in bit 7
   * - 111: ``hit_read_address == address`` stuck at 1 in the lane 0 ``tcc_cal_access``, so a calibration write is held while any hit is read
     - Caught by the write time check. Under full load in ``skew`` the writes to lane 0 wait 135 ``hclk`` cycles and more, and ``registers`` sees 181 cycles during traffic
   * - 6: ``port0_read_pending_q`` stuck at 1 in the lane 1 calibration RAM wrapper, so the port-0 read capture register reloads in every cycle of the lane clock
     - Not caught, and no check of the interface's rules can catch it. The registers take a read word from the capture register in the core cycle after it was loaded, before any reload, so every read returns the stored word. A reload does change the word that the bridge samples at the end of a write to ``CAL1``, which then stands on ``ahb_hrdata`` until the next read. The TCC interface, like AHB-Lite, defines ``ahb_hrdata`` only in the last cycle of a read, so the bench does not judge it anywhere else. In the traces of ``core_reset``, ``fabric_reset``, ``registers``, ``skew`` and both ``random`` runs, only this value differs, at the same times and with the same handshake, and it is the invalid read word of the macro model
   * - 8: ``taken`` without reset in the lane 0 ``tcc_region_unit``
     - Not caught, and we found no input that shows it. The flag is 1 only in the lane clock cycle after a bin was taken from the search. That bin held a place in the search buffer, so the lane was busy and its clock gate is already open for the next edge, whether or not a core reset falls in between. At that edge ``bin_ready`` has been cleared by the reset, so the flag loads 0, and the peak search and the region buffer that read it are in reset themselves. The sixteen resets of ``core_reset`` across a running search, with the gates free and held open, pass with the mutant, and the traces are unchanged
   * - 20: ``count_q == 2'd2`` stuck at 1 in the load of ``head_q`` in the lane 0 ``tcc_input_buffer``
     - Not caught, and no input can show it. The changed load happens only when the single word in the buffer leaves and none arrives, so the buffer is empty afterwards. The next word that arrives is loaded into ``head_q`` before ``word_valid`` rises. While the buffer is empty, the lane copies ``head_q`` only into pipeline registers whose valid bits are low and onto the read address of the calibration RAM with its read disabled. The traces are unchanged
   * - 98: the ``>`` of the lowest 4-bit group stuck at 0 in ``tcc_sorter``, in the comparison of an incoming cluster with entry 0 of the filling list
     - Not caught, and no input can show it. The lowest group of the sort key holds the inverted low four bits of the peak bin, not energy bits. It decides only between clusters of equal energy from the same lane and region whose peaks lie in the same half of the region, and it puts the incoming cluster first only when its peak is the lower one. The peak slots send the clusters of a region in rising peak order, and every crossing starts with an empty filling list, so the incoming cluster of such a pair always has the higher peak. The case of the interface that comes closest, equal energies in one region where the higher peak has the larger window sum, is in ``peaks`` (peaks 3 and 11, 3 and 7, 20 and 23), and the traces are unchanged

Not covered
-----------

Test mode and scan are held off (``test_mode`` and ``scan_en`` at 0), so the clock mux, scan shift and the reset bypass are left to the scan simulation. Clock gating is seen only through ``CONTROL``, and idle power is measured elsewhere on the workload's windows. Only the delivered ``PEAKS`` is simulated, because the bench may not override parameters. The latency is judged only by the drain time-out. The crossing number and the counters never wrap in these short runs. Counters are read only while the block is idle, so the rules for a read or a clear in the cycle of a count are not exercised. A counter clear cut by a fabric reset is not checked. The random run writes calibration words only to channels that no queued hit uses, so calibration races are covered by the two channels of ``skew`` alone. The clock ratio is the nominal one. ``ahb_hrdata`` is judged only in the last cycle of a read, where the TCC interface defines it.
