BVH key and sort engine
=======================

The Morton-key and radix-sort engine of the ray-tracing BVH builder, on ASAP7 at 1.067 GHz.

* `Specification <specification.rst>`_, the plan with its floorplan, clocking, power and integration notes
* `Interface <interface.rst>`_, the ports and registers, and the outcome wherever requests meet
* `Design review <design_review.rst>`_, the review findings and the tests that cover them
