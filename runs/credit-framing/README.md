# Credit lane framing against single bit errors

An aligned credit lane moved its character boundary to a comma found at any
other offset at once. One bit error can form such a comma across two
characters: an idle K28.5 sent as 1100000101 and received as 1100000111
puts 0011111 five bits after the boundary, across it and the K27.7 that
follows, and bit 7 of a K27.7 received as 1101100000 puts 1100000 three bits
after it. The lane slipped there, took the message at the wrong boundary,
slipped back at the next K28.5, and its character errors could reach the
training's limit of four in a window and start a sweep (19.16 us without
the link).

The lane now keeps a boundary once a comma found at it has confirmed it
(f2fb346). Until then, after a loss of alignment, after each slip and
after each LOADN or MOVE pulse of its DELAYF, it still slips to a comma at
another offset, so the training's sweep and the recovery of a lost
alignment at the next comma work as before. The confirmation after a slip
came with design review case A61 (ca56981), where a false comma formed
while a lane realigned held the lane off the true commas for 16 characters.

## Results

Fabric unit testbenches, lane receiver before and after, Icarus and
Verilator (`make -C tb/fabric test`):

| Testbench | lane before f2fb346 | f2fb346 | ca56981 |
|---|---|---|---|
| `tb_credit_errors`, single-bit false commas on a trained link | 7 of 16 (Verilator), 2 of 16 (Icarus) | 16 of 16 | 16 of 16 |
| `tb_credit_rx`, bit slips checked to the rule of Credit link | 162 of 184 | 184 of 184 | 184 of 184 |
| `tb_credit_review` | 11 of 11 | 7 of 11 (link 0 slip 2, link 1 false comma as commas return 2) | 9 of 11 (link 0 slip, listed misses) |
| `tb_credit_phase`, `tb_credit_training`, `tb_credit_check` | | 507, 20 and 28 of each | 507, 20 and 28 of each |

On the old lane a single bit error cost 2 to 4 character errors and raised
MESSAGES_BAD by 2 to 5, and four errors in a window started a sweep. With
the change the first case costs one disparity error on the K27.7, whose
message still arrives exact (1100000111 is a valid K28.7), and the second
costs its own message. The two simulators draw different messages from the
same seed, so the old lane retrained in Icarus at each single error and in
Verilator only in the run with three errors.

## What it costs and what is open

A far end whose lane really slips by a bit now leaves that lane on the old
boundary until it loses alignment 16 characters later. With the training
on, as `fic_top` builds the receiver, those characters start a sweep and
the link returns 19.3 us after the slip, where the old lane slipped to the
next comma and kept the link up (design review A60, README known issue 33).
A rule that waits for two commas at the new offset would leave the message
between them misframed, which costs the same sweep.

The hold of 7 cycles after a delay move covers the pipeline's delay in
simulation with three cycles to spare. The delay of the IDDRX2F on the
device is assumed, not measured. Bit errors were tried on lane 0 with clean
timing only, and the slip checks of `tb_credit_rx` run on receivers built
with `TRAINING` 0.
