R50 Document check
==================

Commit a1650a4 adds the document check, ``make check-docs``, and its self-test, ``make check-docs-self-test``, to
``make ci``. scripts/check_docs.py parses each file that ``git ls-files '*.rst'`` lists with the distribution's
docutils (python3-docutils 0.21.2, run by /usr/bin/python3) at report level 2, as a renderer does, and fails on

* any message of the parser or its transforms at warning level or above, and
* a bullet line, one that starts with "* " or "- " after its indent, inside a paragraph: with no blank line before
  it, the parser joins it to the paragraph above, and docutils reports nothing.

A missing docutils, an empty file list, an unreadable file and a crash of the parser fail as well.

Run on the files of commit 6ea3aa6
----------------------------------

The 63 reStructuredText files of commit 6ea3aa6 were written out with ``git show`` to a folder of their own and the
check of commit a1650a4 was run on them. It failed with exit status 1 in 1.5 s:

.. code-block:: text

   FAIL doc/spec.rst:1123: bullet line inside a paragraph (line 7 of the paragraph): * Drop of at most 2.0%. (1) The 3.6 um grid. (2) and (3) Straps over t
   FAIL runs/r15_views.rst:53: (ERROR/3) Malformed table.
   FAIL runs/r16_placement_density.rst:29: (ERROR/3) Malformed table.
   DOCS FAIL 63 files read, 3 faults (docutils 0.21.2)

These are the three faults that commit 8b70466 fixed: the drop item of the specification's section 16.8, which had
run on as the last sentence of the paragraph after the trial-route table, is back in the attempt list, with the
trial routes after the list; the Liberty row of R15's table is rewrapped inside its column; and the two figure
columns of R16's table are widened by two characters. No figure changed.

Run at the head
---------------

In a clean clone of commit a1650a4, ``make check-docs check-docs-self-test`` took 2.2 s with exit status 0:

.. code-block:: text

   DOCS PASS 63 files read, 0 faults (docutils 0.21.2)
   self-test untouched: passes as it must
   self-test bullet: fails as it must: FAIL build/checks/docs_self_test/bullet.rst:1130: bullet line inside a paragraph (line 2 of the paragraph): * An attempt written with no blank line before it.
   self-test table: fails as it must: FAIL build/checks/docs_self_test/table.rst:1132: (ERROR/3) Malformed table.
   self-test underline: fails as it must: FAIL build/checks/docs_self_test/underline.rst:1130: (WARNING/2) Title underline too short.
   self-test reference: fails as it must: FAIL build/checks/docs_self_test/reference.rst:1129: (ERROR/3) Unknown target name: "a section that is not there".
   self-test missing file: fails as it must
   document check self-test: PASS

The self-test appends one fault to each copy of the specification: a bullet line joined to the paragraph above, a
table with text in its column margin, a title with a short underline and a reference to a missing target. It passes
only when the untouched copy passes, each planted copy fails with its fault's message and a missing file fails. Before
its table fault was given text in the margin, the self-test reported that case as misjudged, so it fails when a plant
does not take.

What the check does not do
--------------------------

It reads reStructuredText only: README.md and the other Markdown files are not parsed. It knows docutils' own
directives and roles only, so a file written for another renderer's extensions would fail it. The bullet test looks
for "* " and "- " only, not for numbered or other list markers joined to a paragraph.

From commit 6ea3aa6 to a1650a4 the changes are to the specification, the records of R15 and R16, .ci/run, the ``ci``
target's list in the Makefile and the two new targets in scripts/own_checks.mk. No RTL, constraint, layout script or
setting, stage input or sign-off configuration changed, so the final DEFs of runs R28, R36, R40 and R45 and the
releases' sign-off runs stand, and ``make signoff`` was not run again.
