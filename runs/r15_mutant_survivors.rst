Mutant survivors
================

Three checks were added to the testbench for the survivors listed in r12, each from a rule of the specification:

- The ring run makes every link lose lock and lock again, then sends code errors on decoded symbols 4, 5, 6 and 14 after the lock. Four errors within 16 symbols must lose lock and count in ``LOCK_LOSSES``, which a history kept from before the lock would hide.
- The ring run clears the seven counters of group 0 and of link 19 after its error phase, realigns again, and checks that each counter holds only the later events.
- The overflow run clears ``TRUNCATED`` and ``LOST_CHUNKS`` of links 0 to 5 after its stall and reads them back as zero. The ring run never makes these two counters count.

CI on 2f845c1 (``.ci/run`` on a clean clone, 741 s):

.. list-table::
   :header-rows: 1

   * - Level
     - Before (13ddbfd)
     - After (2f845c1)
   * - ``ldec_top``
     - 27 of 30, 19 of 20 in control
     - 27 of 30, 19 of 20 in control
   * - ``ldec_group``
     - 26 of 30, 19 of 20 in control
     - 28 of 30, 19 of 20 in control

Mutants are drawn for each instance, so the two levels draw different sets. r12 listed the survivors of each level under the other's name. The survivors that remain were worked through by hand and none of them can change what the specification makes visible at the ports. They have no test, and they were not proved equivalent by a tool:

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Reason it is not observable
   * - ``ldec_group``
     - ``pages_low`` never reset (page manager)
     - It loads ``count < page_threshold`` in every cycle, and both are reset, so it takes its reset value at the first clock edge of a reset of at least 12 cycles. Its only load, ``link_busy``, is held in reset meanwhile.
   * - ``ldec_group``
     - ``in_frame_previous`` never reset (ring node)
     - It loads ``in_frame``, which the reset forces to 1, its own reset value, at the first of at least four ``ring_clk`` edges in reset.
   * - both
     - ``idle && request_sync`` inverted in the load of ``reg_address`` (register bridge)
     - The address is taken one cycle earlier. The ring node sets it on the edge that raises ``access_req`` and holds it until the handshake closes, and ``request_sync`` rises at least two ``clk`` edges later, so the value is the same.
   * - ``ldec_top``
     - ``decoded_byte`` never reset (decoder)
     - In reset the aligned symbol is 0, which decodes to byte 0, the reset value, from the first edge. It is used only with the decoded flags, which are reset.
   * - ``ldec_top``
     - clock of free-list entry 18's gate inverted (page manager)
     - The entry takes ``release_page`` half a cycle early. In that half cycle it could only be read as the second entry of a one-page list, and then ``free_head`` is loaded from ``release_page`` directly.
   * - ``ldec_top``
     - case match of ``block_open && expired`` stuck at 1 in the sequence gate's enable (gatherer)
     - It changes ``write_header`` only in the trailer phase with ``block_open`` low, and a trailer is entered only inside an open block.

The twelve runs took 2,119 us of simulated time, against 2,033 us before, and 43 s on a quiet machine against 40 s before (``--only lock,design,bench``). The bench's time target of 40 s is therefore missed by about 3 s. Under CI's load the bench read 53 and 63 s. The largest share is the reset sweeps over every cycle of a ring access (about 600 us), which were left whole.
