hbin
====

``hbin`` is the hierarchical binning unit of a tile-based GPU's raster front end. It keeps a
conservative depth bound for every tile of its 2048 x 2048-pixel region at four tile levels, takes
one primitive per cycle on a 128-bit valid/ready bus, and sends up to four 64-bit append records per
cycle to the tile-list writer. It is one flat block in ASAP7 at 888 ps (1.125 GHz) with 22
``fakeregfile`` macros: 16 fine-level banks, two mid-level banks and a four-macro record buffer.

.. toctree::
   :maxdepth: 2

   spec
   interface
   integration
   verification
   design_review
