Release 2.3 development build
=============================

Release 2.3 repairs four faults of the 2.2 RTL: the abort quad of a stream that
the engine is not decoding waited for another stream's MCU, a stream stayed
busy for good when it lost sync between its frame's last MCU and its frame
end, a register read met by a core reset could return 0, and a payload that
ended inside its last buffer word was decoded on through the padding ones. The
repairs and their tests are ``fix/rtl.patch`` and ``fix/tests.patch``. This
record covers the development build, in which both levels were laid out and
signed off before the release run.

Faults shown on 2.2
-------------------

Each new test sits in an existing run. ``make bench-fix-2.2`` runs those five
runs on the 2.2 RTL, and each fails with the test's own first error:

.. code-block:: text

   +test=tables,short_payload: frame 0 less its last byte, last MCU 1 bits into it:
       block 7 comes out from beyond the payload's end, expected an abort quad
   +test=drops,end_disable,abort_other: disable of stream 7, stream 4 in a long MCU:
       STREAM_STATUS[7] reads 0x00000402 18 cycles after the write's csr_ack, still busy past the bound
   +test=resync,switch_loss,end_loss,end_release: stream 0, disable after the last MCU:
       STREAM_STATUS[0] reads 0x00003e07 after the last MCU, expected in sync, not busy and closed
   +test=faults,end_release: STREAM_STATUS of stream 4 is 00004007 after its last MCU
   +test=core_reset,reset_read +seed=1: 20 reads of ID met by a core reset return another value
       than 54444543, with the reset from 20 to 39 ns after the request

On the 2.3 RTL both benches pass 12 of 12 (``make bench-fix``). Directed runs
outside the bench measured the abort of a stream that is not being decoded at
2 to 4 cycles after a disable's ``csr_ack`` at the engine (2.2: up to 975),
and at most 9 cycles in every case, the switch included. A 3,528-byte tail
after a frame's last MCU, paced, overflowed the buffer on 2.2 and does not on
2.3, since the skipped words are freed as they arrive.

Layout and partition sign-off
-----------------------------

Both levels were laid out with the 2.2 flows in about 15 minutes. The
partition's flow gave +48.9 ps of setup at SS, and the sign-off command passed
``tdec_chan_fix`` with 29 checks. Its proof of the placed partition and the
proof of the top's synthesized netlist against the 2.3 RTL were both
EQUIVALENT.

.. list-table::
   :header-rows: 1

   * - Figure, ``tdec_chan``
     - 2.2 (release run)
     - 2.3 (development build)
   * - Setup / hold, sign-off
     - +51.2 / +14.5 ps
     - +56.6 / +16.8 ps
   * - Logic power
     - 5.07 mW
     - 5.13 mW
   * - Cells placed / cell area
     - 38,841 / 5,973.3 um2
     - 40,134 / 6,137.7 um2
   * - Mutants caught, all / control
     - 28 / 14
     - 28 / 14
   * - core_clk skew across the hierarchy
     - 98.9 ps
     - 96.7 ps

Top: gate simulation of the synthesized netlist
-----------------------------------------------

The first 2.3 RTL also changed the register port's front end, so that it
withdrew its request to the core once it had acknowledged the access. That
kept a master that holds ``reg_req`` past a core reset from having its access
performed twice. The top's sign-off run then failed one check:

.. code-block:: text

   FAIL  gatesim      12 of 24 items passed, 2214 s
         fail synth/test=regmap: fails from seed1, seed2, seed3, ones: BENCH FAIL, after:
           ERROR: VERSION (004) reads 54444543, expected 00010032 under mask ffffffff
         fail synth/test=workload: ... ERROR: axi: stream 0: beat at 00000000 is 16801b80...,
           expected 27b5254d...

Every run failed on the synthesized netlist, from every start, and passed on
the routed netlist. Reads returned the data of the access before, and the
data path followed from tables loaded with wrong reads. The netlist had been
proved equal to the RTL, and the project's simulator ran the same netlist
through ``test=regmap`` to BENCH PASS. A netlist synthesized from the same
sources with the front end of 2.2 passed the command's gate simulation 24 of
24 (``--only gatesim`` on a scratch configuration). The cause inside the
command's simulation was not found. Release 2.3 keeps the 2.2 front end and
repairs the fault by leaving the core's read data register out of the core
reset, and the interface states that a held request is performed once more.

CI
--

CI on a clean clone of commit 6ef37fa failed in its third stage. The two
early checks of 2.3 ran as two makes side by side, both recomputed the
content stamps of the eco, grade and metal copies, and one removed the other's
key file, so that ``build/metal/src`` failed to copy. The early checks now run
in one make (commit 0d73019). The other stages passed, and the run took
1,148 s.

Not run in this build: the project's flat checks and the power record, which
ran in the release run on the final sources.
