Vector pass spacing and the workload rate with two and four lanes
=================================================================

The bench of the sign-off command (``signoff run signoff/huasco_tile.toml --only
design,bench``) was run on copies of the RTL of 5989d03 outside the checkout, with
``LANES`` set to 2 and to 4 in ``huasco_tile`` and one added line in ``core_vfu`` that
printed each start pulse of the vector unit with its source. Neither change was
committed. The ``design`` check failed in the copies only because the copies left out
the documents and flow files that it looks for.

With four lanes the ``isa`` run failed its check of the pass behind a pass (49 cycles
between MVM starts against the 78 that it requires for two lanes), and the ``review``
run failed the rate (99.62 cycles between MVM starts, above 88). The ``workload`` run
gave ``FIGURE mvm_cycles 98.69``. Every other run passed, and every result was right.

The least spacing of two start pulses of the vector unit on one core, over all runs,
depends on the source of the pass ahead:

.. list-table::
   :header-rows: 1

   * - Pass ahead
     - Two lanes
     - Four lanes
   * - ``src`` 0 (result buffer)
     - 76
     - 44
   * - ``src`` 1 (register file)
     - 77
     - 53

The ``isa`` run's span measure reads one cycle more than the start spacing (78 where the
spacing is 77, with two lanes), so the specification gives 77, 45, 78 and 54 in the span
measure's terms. A ``src`` 1 pass needs 40 reads of the register file's read port, so with
four lanes its elements take 40 cycles rather than 32.

Not run: one lane, and the span measure itself for ``src`` 0 passes and for four lanes.
