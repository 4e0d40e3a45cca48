First synthesis and the lane count
==================================

The first synthesis of both levels at full size used ``LANES`` = 2, the planned value, at the slow
corner with LVT and SLVT cells and every register kept. The slice was synthesized from commit
``d610e76`` and the top from the top RTL of commit ``7863575`` with the slices as black boxes.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers, clock gates and macros
     - Logic cells without buffers
   * - ``amc_slice``
     - 52,942
     - 20,125
     - 32,716
   * - ``wragby_amc`` (without slices)
     - 81,584
     - 37,847 registers
     - about 43,700

The chip comes to 4 x 52,942 + 81,584 = 293,352 cells against about 285,000 in the
specification. A trial synthesis of the slice at the other two values gave about 35,000 cells at
``LANES`` = 1 and about 72,400 at ``LANES`` = 3, so the chip would hold about 221,000 or 371,000
cells. ``LANES`` = 2 is nearest and stays.

The top is more than twice its 36,000-cell estimate with the function as planned. Its registers
account for most of it (figures from a generic mapping of the top alone):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - Flit buffers, 4 x 10 flits of 512 bits
     - 31,012
     - 20,560
   * - Egress ports with staging control and 32 staged headers each
     - 16,794
     - 6,064
   * - Header queues
     - 10,373
     - 2,620
   * - Ingress crossbar with arbiters
     - 7,122
     - 2,153
   * - Strip registers
     - 4,508
     - 4,368
   * - Ingress ports
     - 4,360
     - 2,158
   * - Eviction engine
     - 2,905
     - 54
   * - Configuration, scheduler and reset
     - 527
     - 141

The flit buffers grew from 6 to 10 flits per slice to cover the credit loop counted from the
reader's reservation (see the design review table), which alone adds about 8,200 flops. Nothing
was padded or cut to reach a size.
