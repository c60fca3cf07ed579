Run 5: bench, mutants, tag counts and the reset simulation
==========================================================

The top-level bench was written from the interface alone and brought to its revised text. Sign-off's bench check on the RTL of the second write path passed every run::

    PASS  bench        14 of 14 items passed, 31 s
    figures: bench_beats_per_cycle=0.878 bench_cycles=5360 bench_whole_burst_beats_per_cycle=0.779

The first mutation run, on ten bench runs, passed its bars with seven survivors::

    PASS  mutants      2 of 2 items passed, 554 s

The survivors pointed at gaps in the bench rather than at dead logic: an inverted room signal of one spine read buffer, a queue's list that empties too early, a malformed descriptor with no packet open, the IDLE bit ignoring tags, the order of stored halves in the bank arbiter, a deadline bit, and the lookup select in the link input. The bench gained a run, ``backlog``, and steps in ``errors`` and ``core_reset`` for long send queues, malformed descriptors as the first after reset and between packets, beats for one partition back to back for hundreds of cycles, IDLE read while reads are outstanding, and stray beats among a port's own reads. Each new check was seen to fail on a planted fault in a copy of the bench. All eleven runs pass in about 9 s of CPU. A second mutation run on the eleven runs failed its bar, 25 of 30 caught against 26, with the same survivors and one more in the spine's read buffer. Most of them change only when something happens, not what is delivered, so the bench's data checks cannot see them. The interface now states a timing property that the design has: a read port takes a beat in every cycle while its beats go to the four partitions in turn. The backlog run checks it over 768 host and 512 device beats, and a copy of the read router that drops ``rready`` after each beat for one partition fails it. The third mutation run passed::

    PASS  mutants      2 of 2 items passed, 479 s

Seven mutants still survive, at the bars' limit of four of thirty and six of twenty. The bank arbiter's age order and a deadline bit change only when a half is written. A stricter room rule in one spine read buffer costs rate but loses nothing. ``&tag_free`` in the idle flag is redundant, because a tag and a slot are always taken and freed together, but the proof did not finish on the whole design. The queue list's empty flag, the malformed descriptor's early take and the link input's lookup select delay a step without changing its outcome. Each of these needs a check of timing at the ports that the interface does not state yet.

The bench found three places where the RTL and the text disagreed, and each was settled in the text: reads counted from the segment's first beat across a 4 KB cut (the splitter now restarts the count), slots that return when the drain reads them out rather than when the stream takes the last byte (the text now bounds the difference by the stream pipeline's eight halves), and ``tvalid`` closing in the third cycle of a core reset (the text now says so). It also showed that a port never has more than 40 reads outstanding, which the text now states.

The tag-count runs of the workload gave::

    NUM_TAGS 40: beats_per_cycle 0.878
    NUM_TAGS 48: beats_per_cycle 0.882
    NUM_TAGS 64: beats_per_cycle 0.850

At 64 tags the 40-slot host pool becomes the limit. No size reaches 0.9, for the reason in run 4.

The four-state reset simulation (Icarus, on Yosys's conversion of the RTL) found the four ``tx*_tlast`` outputs unknown after reset, because the stream's output register had no reset and its gated clock ran only on a load. The gate now opens during reset and ``tlast`` is cleared, and the simulation passes. A copy with a planted flop without reset in the descriptor router fails it.
