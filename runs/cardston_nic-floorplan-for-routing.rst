cardston_nic: floorplan changes for the channel limit and for routing
======================================================================

The placed top of the previous runs broke the 12 um channel limit in one place, as read
by the integration decision that binds it to channels with a partition on one side: host3's
descriptor queue, centred on its staging pair's pin channel, faced ``u_link2`` across
23.64 um. The queue now stands 5.94 um west of ``u_link2``, level with its foot, so that
the channel under ``u_link2`` stays open (``QUEUE_TO_PARTITION`` in the plan script).

The first detailed routes of the top then stopped with violations that no further pass
removed. The router's report, sorted by place, gave four causes, each mended in the
floorplan. It named 1,114 violations between ports or fixed metal and the notch, which
counts as an obstruction, among 294 shorts on M4, 293 end-of-line spacings on M5 and 289
shorts on M5 (router log lines in ``tools/logs/cardston_nic-floorplan-for-routing.txt``).

- The notch counts as an obstruction on every layer, and the pins on its two edges
  touched it (570 markers on M5, 544 on M4). Those pins now stand 0.1 um inside the notch
  edge (``NOTCH_INSET``).
- Every port needs a buffer, and the link partitions sat flush with the north edge, so the
  buffers of the 132 link pins of ``u_link0`` and ``u_link1`` found rows only beside the
  partitions, and their nets crowded M6 and M7 over the partitions (about 300 markers).
  Rows of 5.4 um now lie between the north partitions' link edge and the die edge, and
  under ``u_link3`` (``PORT_STRIP``). The taps' 2 um halo takes the first 2 um of them,
  which is why a first try with 2.16 um left the buffers where they were. The side pins of
  ``u_link0`` (link clocks, resets and scan) moved from above host0's staging memory to
  above the partition's east end.
- The descriptor queues' pins are 24 nm squares on M4 at the macro's west edge. Where an
  M5 track crossed them the router entered them by vias, which crowded each other (321
  markers at host2's queue). Each queue's x now lies 18 nm past an M5 track, so no M5
  track crosses a pin.
- ``u_link0`` and host0's receive staging memory stood 30 nm apart, and ``u_link3`` and
  host3's send staging memory 26 nm apart, and their M4 obstructions broke the spacing
  rule. 0.54 um now separates a partition from a memory beside it (``MACRO_GAP``).

========================================  ==========================  ==========================
figure                                    before                      after
========================================  ==========================  ==========================
outline (um)                              384.48 x 302.94             371.52 x 313.74
notch (um)                                190.62 x 152.28             177.12 x 164.16
utilization, cells, taps and macros       54.9%                       54.8%
widest partition channel                  23.64 um (queue to link2)   11.88 um
router violations after detailed route    1,774 (4 passes, stopped)   0
========================================  ==========================  ==========================

The bump list in the sign-off configuration follows the outline and was copied again from
the grid stage's ``bump_sites.toml``. The project's utilization check still reports the
22.14 um pin channels between the back-to-back staging memories, which the channel
decision leaves unbound.
