Release 2.5 development build
=============================

Release 2.5 repairs the register block's handling of an access that a core
reset cuts, so that a write performed before the reset is not performed again
after it. The change and its tests are ``retry/rtl.patch`` and
``retry/tests.patch``. This record covers the cause, the tests on both RTL
versions and the development build, in which both levels were laid out and
signed off before the release run.

Cause
-----

A core reset that came while the register block was forwarding an access, or
waiting to acknowledge it, returned the block to idle without an acknowledge.
The front end still held its request, so after the reset the block took it as
new and forwarded it again. The channel had often performed the access by
then, because a context commit is written several cycles before its
acknowledge reaches the top. The reset had also cleared the channel's CTX_ADDR
and staging register, so the second commit wrote zeros to stream 0's word 0.
Every other access met in that window was performed twice as well, but its
second performance left the state that performing it after the reset alone
would leave. Release 2.3 already took every request held across a core reset
as new.

Repair
------

The register block keeps two flags through the core reset until the request
falls, one set when it forwards the access and one set when the access's write
is known to be performed (a local write at its decode, a forwarded write at the
channel's acknowledge). The top's CFG copy is now written at the channel's
acknowledge. After a reset that cut a forwarded write, the block sends the
channel a probe, a read with bit 0 of ``csr_wdata`` set, and sends the write
again only if the channel answers 0 and the block has not seen the
acknowledge. The channel keeps its answer in a flag that the core reset does
not clear. It sets the flag when it takes a register write, when the engine
writes a committed word and when the staging register takes a loaded word. The
engine no longer writes a context word in a reset cycle, in which the word's
acknowledge is cleared. A request that falls while the channel is in reset
keeps the flag, so the answer holds when the top and the channel see the start
of the reset one ``core_clk`` edge apart.

Tests
-----

``reset_commit`` (top bench, in the run
``+test=core_reset,reset_read,reset_handshake,reset_commit +seed=1``) commits
to stream 21's word 2 and to stream 15's word 15 with a 50 ns core reset from
8.00 to 21.95 ns after the request, in 32 steps of 0.45 ns. Each step must end
in exactly one of the two outcomes that the interface allows, with one
acknowledge. ``reset_probe`` (channel bench, in the run
``+test=context,reset_probe``) resets the channel at each cycle of a commit, a
register write and a read, probes after the reset, and checks the answer
against the context word and the acknowledge. ``make bench-retry-2.4`` runs
both on the 2.4 RTL, where each must fail:

.. code-block:: text

   ERROR: commit to stream 21 word 2, core reset 11.15 ns after the request: performed both
          before and after the reset, the word reads c2520007 (old b2520000, new c2520007) and
          stream 16 word 0 reads 00000000 (kept a2000000) (62451000)
   ERROR: 66757.0 ns probe after a register write answers 1, expected 0

.. list-table::
   :header-rows: 1

   * - ``reset_commit``, steps after / before / both
     - 2.4 RTL
     - 2.5 RTL
   * - Stream 21 word 2, ``core_clk`` 1.0 ns
     - 7 / 15 / 10
     - 9 / 23 / 0
   * - Stream 15 word 15, ``core_clk`` 1.0 ns
     - 6 / 14 / 12
     - 8 / 24 / 0
   * - Stream 21 word 2, ``core_clk`` 1.176 ns
     - 8 / 11 / 13
     - 11 / 21 / 0
   * - Stream 15 word 15, ``core_clk`` 1.176 ns
     - 8 / 11 / 13
     - 10 / 22 / 0

On 2.4 the commit was performed both before and after the reset for resets
from 10.70 to 15.65 ns after the request at 1.0 ns, and from 11.60 to 17.45 ns
at 1.176 ns. On 2.5 the channel bench prints, for resets at cycle 0 onwards
(the answer is cleared once the request has fallen after the acknowledge):

.. code-block:: text

   commit reset at cycles 0 to 7, acknowledge at 4: answers 00011000, word written 00011111
   write reset at cycles 0 to 4, acknowledge at 2: answers 00100
   read reset at cycles 0 to 4, acknowledge at 2: answers 00000

Both benches pass 12 of 12 on 2.5 (``make bench-retry``). ``reset_commit``
adds 23 us of simulated time to its run, about 2.5 s in the command's
simulator, and ``reset_probe`` adds 2.2 us.

Development build
-----------------

Both levels were laid out with the 2.4 flows and constraints in about 15
minutes. The sign-off command passed ``tdec_chan_retry`` with 29 checks and
``tdec_top_retry`` with 30, the proofs of the placed partition and of the
top's synthesized netlist against the 2.5 RTL were EQUIVALENT, and every check
of ``make retry-checks`` and the clock gate check (261 and 62 gates) passed.
That sign-off ran the channel bench without ``reset_probe``, which was added
afterwards; the release run has both tests.

.. list-table::
   :header-rows: 1

   * - Figure (development build)
     - 2.4 (release run)
     - 2.5
   * - Partition setup / hold, sign-off
     - +62.8 / +10.0 ps
     - +47.6 / +8.4 ps
   * - Top setup / hold, sign-off
     - +59.4 / +10.3 ps
     - +54.0 / +5.5 ps
   * - Flat func setup at SS / hold at FF
     - +43.1 / +10.3 ps
     - +37.5 / +5.5 ps
   * - core_clk insertion / skew at SS
     - 524.4 / 97.8 ps
     - 548.4 / 98.3 ps
   * - Logic power, partition / top
     - 5.15 / 6.57 mW
     - 5.02 / 6.70 mW

The top's runs took 41 s together in the command's simulator, against the
40 s that its guide asks for, with other simulations on the machine; the run
that holds ``reset_commit`` took 7.6 s (5.1 s in 2.4). The top's line
coverage fell from 100 % to 99.9 %: the state machine's ``default`` branch,
which the three unused codes of the wider state can reach only by a fault, is
not covered.

Open points
-----------

- A flag can be left set in a channel when a cfg reset withdraws the request
  while the core reset holds it. If the next write forwarded to that channel
  is then cut by a core reset before the channel has taken it, the write is
  acknowledged without being performed. No test covers this.
- The answer holds when the top and the channel see the reset's start at the
  same ``core_clk`` edge or one edge apart. A wider spread was not analysed.
- ``reset_commit`` compares only CTX_DATA[0] of the two words at each step;
  the other seven words are checked once after each sweep. It sweeps two
  words in two channels, at one seed.
- ``reset_probe`` starts the reset on the falling edge of ``core_clk`` only,
  runs no decode traffic, and checks bit 0 of the answer at one address.
