Crossing rate and the stopped sample stream
===========================================

The reference model's cycle model of the arbiter and the reorder buffer, and the directed cases played on the
RTL, showed two faults in the design as first built (tree a2f1660).

Stopped stream. The arbiter excluded the pair of the next word in the write sequence whether or not that word
arrived. With smp_valid held low one pair stayed excluded for good, the oldest candidate in it was never
granted, and in-order retirement then held every other grant. The directed case rearm_stopped (a catch-up scan
with the stream stopped) sent 0 of 600 events, and a drain could wait for ever. Fix (d0d23c7): the ring is
written three cycles after the input register, so the word written at the grant's SRAM edge is already
registered with its valid, and its pair is excluded only when it is valid.

Rate. With 16 reorder slots and seven cycles from grant to the arbiter seeing the retirement, two engines gave
1,697 crossings per 1,000 cycles against the specification's 1,800. Fix (300855a): retirement gives the arbiter
a credit, retire_seq plus the run of filled slots at the reorder head (at most 6), because a filled head slot
retires in every cycle whatever holdoff, losses and drains do. The slot-overwrite assertion stays in the RTL.

===============================================  ==================  ============
Figure                                           Before              After
===============================================  ==================  ============
Cycle model, 2 engines, stream running           1,697               1,830
Cycle model, 2 engines, stream stopped           stops for good      2,002
RTL, directed case every_block (first to last)   1,703               1,834
RTL, directed case rearm_stopped                 0 of 600 events     600 of 600
Synthesis cells and registers                    57,900 / 13,477     58,160 / 13,483
===============================================  ==================  ============

The margin to 1,800 is small (1,834), and 1,794 when counted from the scan start instead of the first event.
Raising the slot count would remove the limit, but the requirements fix the reorder buffer at 16 entries.
