R32 Release 2.0's layout built at 202dc3f and with the variant scripts
======================================================================

The compact derivative is built by the full-size macro's stage scripts, which now read their settings through
``source_settings`` and take a layout variant. Release 2.0's layout must not change with them.

A clone of the repository was checked out at 202dc3f and built with ``make handoff THREADS=8``. The working tree of
commit 151f5bc was then built with ``make handoff pictures`` (the full-size variant, 8 threads), and again after the
port-buffer change of commit f7857ec in global placement. The three final DEFs and the two abstracts are equal byte for byte:

.. code-block:: text

   8380767af5a3134e902e16c3cea6924ce2310754ab253b3b4a849e5c2a14b3d7  build/flow/final/balsa_me.def   (202dc3f)
   8380767af5a3134e902e16c3cea6924ce2310754ab253b3b4a849e5c2a14b3d7  build/flow/final/balsa_me.def   (151f5bc)
   8380767af5a3134e902e16c3cea6924ce2310754ab253b3b4a849e5c2a14b3d7  build/flow/final/balsa_me.def   (f7857ec)
   79e6c6d9e7b5e3b77cec53a57c6e2f78e35beda32707a57d0c299ffcc9a3a41c  build/flow/final/balsa_me.lef   (202dc3f, 151f5bc)

The abstract of the 202dc3f build is the reference of the compact derivative's pin-order check
(tests/cases/release_2.0/balsa_me.lef). The whole sign-off was not run again on these builds, since they are the
layout of run R28. The clean-clone ``make signoff`` of the release (run R38) builds the full-size layout once more.
