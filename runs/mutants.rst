Mutant survivors and the ring run
=================================

Sign-off draws 30 mutants over all modules and 20 more in control logic at each level, and the
bench must catch 26 and 14 of them. Run M1 is ``signoff run signoff/LEVEL.toml --only
lock,design,bench,mutants,coverage -j 3`` at both levels before the bench changes below, and
run M2 is the same command after them. In M1 the partition stood exactly on its bar with four
survivors, and the top had three. The mutants check of M1 reported, for the partition and then
for the top:

.. code-block:: text

   all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
   note: survivor 2 (all): rtl/config_crossing.sv:30: u_ring_node.u_credit_limit.core_rst_ring_n stuck at 1 in 'ring_rst_n && core_rst_ring_n', in the logic of u_ring_node.u_credit_limit.ring_side_rst_n

   all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
   note: survivor 25 (all): rtl/write_pick.sv:223: the value after 'row[pattern] = 1'b1;' stuck at 1, in the logic of u_port_north.u_write_pick.grant_table_next

.. list-table::
   :header-rows: 1
   :widths: 12 8 48 32

   * - level
     - mutant
     - change
     - fate in M2
   * - output_port
     - 2
     - ``core_rst_ring_n`` stuck at 1 in the ring-side reset of the ``CREDIT_LIMIT`` crossing
     - caught by ``reset_transfer``
   * - output_port
     - 23
     - reset value of ``request_seen`` in the ``CREDIT_LIMIT`` crossing inverted
     - survives, no output can differ
   * - output_port
     - 28
     - second stage of the counter copy's acknowledge synchronizer loads the inverted first stage
     - survives, differs only inside the read bounds
   * - output_port
     - 31
     - bit 0 of ``credit_limit`` inverted in the reset value of ``credit_held_q``
     - survives, no output can differ
   * - routing_unit
     - 11
     - synchronized request inverted into ``request_seen`` of the ``NODE_POSITION`` crossing
     - survives, differs only inside the write bound
   * - routing_unit
     - 15
     - bit 0 of the north input FIFO's ``committed`` stuck at 1
     - survives, no output can differ
   * - routing_unit
     - 25
     - the north grant table's entry for south with no other request stuck at 1
     - caught by ``hotspot``

A configuration write cut by a core reset
-----------------------------------------

The ring side of each partition's ``CREDIT_LIMIT`` crossing is held in reset by either domain.
With the core reset's input stuck high it keeps running through a core reset. A partition node
refuses ``clk``-domain frames only after the second ring edge that follows the fall of
``rst_n``, so a write whose header reaches it at that edge is still taken. Its request rises
two ring periods later and stays up for one. The clk side leaves a 41 ns reset about 44 ns
after ``rst_n`` fell. When ``rst_n`` falls in the first half of a ring cycle, the request is
still up at that moment, and the register loads the written value where it must return to 64.
The README's earlier reason, that the 40 ns minimum reset hides this mutant, was wrong.

``reset_transfer`` sweeps the reset over offsets -2 to 9 ring cycles from the write's third
word, each at a phase drawn from the run's generator. For seed 1, the one sign-off uses, the
phase at offset -2 left the request down, while seeds 3 to 6 of the same bench caught the
mutant there. The sweep now takes offset -2 twice, first at 10 to 30% of its ring cycle. In M2:

.. code-block:: text

   BENCH FAIL at 25137.943 ns: ring: read north 0x02 (CREDIT_LIMIT ): 0x0000005a (90), expected one of 64
   BENCH FAIL at 25147.945 ns: reset_transfer: north 0x02 after a core reset at offset -2 is 0x5a, expected 0x40

The grant table with every bank but the one being read full
-----------------------------------------------------------

The mutant grants south, requesting alone, when no bank is writable. In that state every bank
but the one at the head of the order FIFO is full. Ordinary traffic never gets there. The write
pick of a cycle leaves out the bank being read in it, so the slot freed by a read stays free at
least until the next pick cycle, and then it is writable unless its bank is the head again. So
the state needs the order FIFO to hold one bank twice in a row. That in turn needs a pick cycle
whose only writable bank is the one written last, which takes banks near full and a read order
such as 2, 0, 2. Before this change, a probe of the north partition in nine of the twelve runs
found no such pair, apart from reads on both sides of a core reset.

We found a history that makes one with a model of the pick rules of the specification
(round-robin start at east, the k-th winner into the k-th writable bank counted from the bank
after the last one written, a bank full at 64 stored or booked cells, reads in order). In it
the north output is held at ``CREDIT_LIMIT`` 1 and gets one credit a step, so every step is one
pick cycle. A plan of 170 steps from an empty queue names the inputs that hold a cell in each
step. South then runs alone, and at its 255th step the pair reaches the head and its request
finds no bank. ``tb/grant_table_plan.py`` holds the model and prints the plan, and the
``hotspot`` run now begins with this case. It requires the lone request to be refused once
while the output still sends. The RTL refused it at step 255, as the model has it. In M2 the
mutant grants it into no bank:

.. code-block:: text

   BENCH FAIL at 6033.000 ns: grant table: no lone south request was refused with every bank but the one being read full
   BENCH FAIL at 6286.000 ns: north output: cell south #397 overtaken by #398 of the same flow

Survivors
---------

Mutant 23 of the partition sets ``request_seen`` to 1 in reset. The synchronizer in front of it
is cleared by the same reset, so in the first cycle out of reset ``request_sync`` is 0 and the
load (``request_sync`` and not ``request_seen``) is 0 whatever ``request_seen`` holds. From the
first edge out of reset ``request_seen`` follows ``request_sync`` in both designs, so no output
can differ.

Mutant 31 of the partition changes ``credit_held_q`` only in reset and only while
``credit_limit`` is 0 or 1. ``credit_limit`` is cleared to 64 by the same reset at its first
edge, so from the second reset edge on both designs compute 1. In the one cycle between,
``pick_enable`` is gated by ``rst_n`` and ``stall_event`` by ``head_valid``, which the first
reset edge cleared. No output can differ.

Mutant 15 of the top sets bit 0 of ``committed``, which is only compared with 3. For a 3-bit
value that compare reads bit 2 alone, so no output can differ.

Mutant 11 of the top inverts the synchronized request on its way into ``request_seen``, so the
load comes in the second cycle of the request instead of the first, and again in each cycle
after while the request is up, always with the same held value. In a scratch copy of the RTL
with this change, each of the eight changes of ``NODE_POSITION`` in the ``ring`` run took
effect exactly one clk cycle later than in the RTL. The bound is 8 ring periods. A ring reset
in that one cycle loses the write and the register keeps its old value, which the specification
also allows. Only a cell routed in that cycle could leave differently, so no check written from
the specification can catch it.

Mutant 28 of the partition makes the ring side of the counter copy load its copy about every
second ring cycle instead of every three or four. In a scratch copy with this change the north
node made 614 copies in the 1,059 ring cycles of ``reset_core``, against 306 in the RTL, and
after each of the run's four core resets the copy was valid one ring cycle (10 ns) sooner.
Reads are therefore fresher and ``clk``-domain frames are served one ring edge earlier after a
reset. A read may return a value held from 12 ring periods before to 6 after its header, and
the first copy must be complete by the sixth ring edge after a reset, so both stay inside the
specification and no check written from it can catch the mutant.

The ring run
------------

The ``ring`` run read every implemented address of the five nodes and wrote every writable
register, but it left parts of the register map unchecked.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - register
     - before
     - now
   * - ``SCRATCH``, five nodes
     - one random word each
     - also six patterns per node that set and clear every bit and tell apart any two bits of one byte
   * - ``ROUTE_MODE.ADAPTIVE_EN``
     - 0 and 1
     - also 0 and 1 three times each, with the other 31 bits written as 0 and as 1
   * - ``NODE_POSITION.X``, ``.Y``
     - 0xFF and 0x35, so every bit moved together with another bit of its field
     - also the six patterns, 0xAA to 0x0F
   * - ``CREDIT_LIMIT.LIMIT``, four nodes
     - one value each besides 64, so bits 1, 3 and 5 of the east limit, bits 0, 2 and 4 of the north limit and bits 1 to 5 of the south limit never read back as 1
     - also the six patterns on each node, a different one on each node in a round
   * - read-only registers of the top
     - writes tried at 4 of 13
     - writes tried at all 13
   * - ``OVERFLOW``, four inputs
     - read at 0 only
     - 1 to 4 cells beyond the credits on the four inputs, with every output stalled
   * - ``EXCESS_CREDITS``, four outputs
     - read at 0 only
     - 10 to 40% excess credits on the four outputs
   * - ``STALL_CYCLES``, four outputs
     - read at 0 only
     - every output stalled until its inputs are full, checked within the bench's 8 cycles per episode
   * - frames of one or two words
     - checked to make no write
     - also the reply header, and the data word of a two-word read

Every read goes through the model, and the reads of ``clk``-domain registers come at least 20
ring periods after their writes. A wrong expected value in the two-word read (``NODE_ID`` with
bit 0 inverted) failed the run in a scratch build, with ``frame 0x8000 of two words came back
with data 0x0001, expected 0x0000``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - output_port M1
     - output_port M2
     - routing_unit M1
     - routing_unit M2
   * - mutants caught, all
     - 26 of 30
     - 27 of 30
     - 27 of 30
     - 28 of 30
   * - mutants caught, control
     - 20 of 20
     - 20 of 20
     - 20 of 20
     - 20 of 20
   * - lines, branches
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - bench runs passed
     - 12 of 12
     - 12 of 12
     - 12 of 12
     - 12 of 12
   * - simulated time of the 12 runs
     - 170 us
     - 186 us
     - 170 us
     - 186 us
   * - wall time of the 12 runs (sign-off's ``rtl_simulation_s``)
     - 4.4 s
     - 3.5 s
     - 4.1 s
     - 3.9 s
   * - mutants check time
     - 189 s
     - 164 s
     - 304 s
     - 271 s

Three runs grew: ``hotspot`` from 8 to 13 us, ``ring`` from 22 to 31 us and ``reset_transfer``
from 54 to 56 us. The wall-clock figures move with the load on the machine, so the simulated
time is the better measure of what was added.

Not checked
-----------

Gatesim was not run with the new bench, and neither was the whole ``make ci``. Between M1 and
M2 the top gained the scan ports ``scan_in_top`` and ``scan_out_top``, which the bench leaves
unconnected, since ``scan_en`` is held low. The top's survivors and its mutant 25 were drawn
the same in both runs. The plan of the grant-table case holds only as long as the pick rules
stay as the specification states them. If they change, the case fails with its own message
instead of passing quietly, and once the script's model follows the new rules,
``tb/grant_table_plan.py --seeds N`` searches for a new plan.
