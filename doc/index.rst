Spindletree-MMU
===============

The specification of the translation slice is kept in these documents:

* `Plan <plan.rst>`_: the design, with its floorplan, clocking and budgets
* `Interface <interface.rst>`_: what is seen at the ports and registers
* `Integration notes <integration.rst>`_: what the cluster provides around
  the block
* `Design review <design_review.rst>`_: the review findings, their fixes and
  the tests that cover them
* `Ordering rules <ordering.rst>`_: the rules of the miss path and their
  Murphi models
* `Releases <release.rst>`_: every release from 1.0 to 2.1, what changed, the
  release runs' figures and what is left open
