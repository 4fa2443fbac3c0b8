Laitila-VAS documents
=====================

* `Laitila-VAS plan <plan.rst>`_: the specification's structure, floorplan,
  clocking, and the sizes and margins derived for them
* `Laitila-VAS interface <interface.rst>`_: everything seen at the block's
  ports and registers
* `Partition interfaces <partitions.rst>`_: the signals between vas_top,
  vas_bank and vas_park, and the bank's state
* `Laitila-VAS design review <design_review.rst>`_: the review findings, their
  fixes and the runs that cover them
* `Hand-off views <handoff.rst>`_: the views that each level is delivered
  with, their checks, and the comparison of the top's revisions
* `Pin plan <pins.rst>`_: every pin of every level, as routed
* `Integration notes <integration.rst>`_: what chip integration needs to place,
  connect, time, test and power vas_top
