Snoop responder documents
=========================

The snoop responder answers host snoops for one x16 CXL port of a Type-2 accelerator. Its
documents are:

* `Design plan <plan.rst>`_, the structure, pipeline, clocking, floorplan, power grid and test
* `Snoop responder interface <interface.rst>`_, every port, message outcome and register
* `Protocol models <model.rst>`_, the two model-checked models and what they found
* `Testbench <testbench.rst>`_, the self-checking bench, its runs and what each checks
* `Design review <design_review.rst>`_, the faults found in the plan and the tests that cover them
* `Integration notes <integration.rst>`_, the hand-off views and what the chip must provide
* `Power report <power.rst>`_, the three workloads on the final layouts, by level and group, and IR drop
