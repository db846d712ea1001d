Cabourg-CRE
===========

Cabourg-CRE is the dual-tree chroma partition and mode rate estimator of a
VVC intra encoder. For every node of the chroma partition search it costs six
split candidates and eight chroma intra mode candidates, picks the cheapest,
and returns it with the split rates. It is a flat hard macro on ASAP7 at
1.188 GHz with six SRAM macros, one instance for each tile of the encoder.

The specification gives the rules that decide each result and the physical
plan. The interface gives what you see at the ports. The integration notes
tell the encoder team what the block needs from its neighbours, and the
design review keeps the faults found in the plan and what covers them.

- `Cabourg-CRE specification <spec.rst>`_
- `Cabourg-CRE interface <interface.rst>`_
- `Integration notes <integration.rst>`_
- `Design review <design_review.rst>`_
