Primrose-ARP
============

Primrose-ARP is the adaptive range filter of one polarization of a phased-array weather radar
processor, in ASAP7 at 850 MHz. Eight copies of the hardened partition ``arp_beam``, one for
each receive beam, stand around the spine ``arp_top``, which broadcasts the sample stream,
merges the moments and carries the beamformer's feedthrough bus. These documents are the
block's reference manual.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
