==============
Velvetleaf-MTP
==============

Velvetleaf-MTP is a 128-stream barrel processor for the graph-analytics chip,
built on ASAP7 at 800 MHz as eight execution tiles around a spine that holds
the scheduler, the instruction cache, the register banks and 15 SRAM macros.

- `Specification <spec.html>`_
- `Instruction set <isa.html>`_
- `Interface <interface.html>`_
- `Design review <design_review.html>`_
- `Integration notes <integration.html>`_
- `Model checks of the tracker <models.html>`_
