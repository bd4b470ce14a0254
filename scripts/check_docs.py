#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_docs.py  Document check: every reStructuredText file renders as written
# ------------------------------------------------------------------
#
# Usage: check_docs.py FILE...
#        check_docs.py --self-test GOOD.rst WORKDIR
#
# Each file is parsed by docutils as a renderer would (report level 2). The check fails on
#   * any message of the parser or its transforms at warning level (2) or above, and
#   * a paragraph that holds a bullet line, that is a line that starts with "* " or "- " after its indent: such a
#     line was meant as a list item, but with no blank line before it the parser joins it to the paragraph above,
#     and docutils reports nothing.
# A file that cannot be read or parsed, a missing docutils and an empty file list fail too. The check prints one
# line for each fault and a last line, DOCS PASS or DOCS FAIL, with the counts.
#
# The self-test plants one fault of each kind into copies of a file that passes (a bullet line joined to the
# paragraph above, a table with text in its column margin, a title with a short underline, a reference to a target
# that does not exist) and passes only when the untouched copy passes, each planted copy fails with the planted
# fault's message, and a missing file fails.

import io
import os
import re
import sys

BULLET = re.compile(r"^\s*[*-] ")


def check(paths, out=sys.stdout):
    """Parse each file and print its faults to out. Returns the exit status, 0 when every file passes."""
    def print(text):  # noqa: A001 (all output goes to out)
        out.write(text + "\n")

    try:
        import docutils
        import docutils.core
        import docutils.nodes
    except ImportError as exc:
        print("FAIL docutils cannot be imported: %s" % exc)
        print("DOCS FAIL 0 files read")
        return 1
    if not paths:
        print("FAIL no file given")
        print("DOCS FAIL 0 files read")
        return 1

    faults = 0
    for path in paths:
        try:
            with open(path, encoding="utf-8") as handle:
                text = handle.read()
        except (OSError, UnicodeDecodeError) as exc:
            print("FAIL %s: cannot be read: %s" % (path, exc))
            faults += 1
            continue
        stream = io.StringIO()
        settings = {
            "report_level": 2,      # messages at warning level and above are written
            "halt_level": 5,        # never stop early: every message of the file is collected
            "warning_stream": stream,
            "file_insertion_enabled": False,
            "raw_enabled": False,
            "input_encoding": "utf-8",
        }
        try:
            tree = docutils.core.publish_doctree(text, source_path=path, settings_overrides=settings)
        except Exception as exc:  # a crash of the parser is a fault, never a pass
            print("FAIL %s: the parser stopped: %s" % (path, exc))
            faults += 1
            continue

        # The warning stream holds every message at report level 2 and above, those of the transforms (an unknown
        # target, for one) included. The tree's own messages are counted as well, so that a message the stream
        # lost still fails the file.
        written = [l for l in stream.getvalue().splitlines() if re.search(r"\((WARNING|ERROR|SEVERE)/[2-4]\)", l)]
        in_tree = [m for m in tree.findall(docutils.nodes.system_message) if m["level"] >= 2]
        for line in written:
            print("FAIL %s" % line)
            faults += 1
        for msg in in_tree[len(written):]:
            first = msg.children[0].astext().replace("\n", " ") if msg.children else ""
            print("FAIL %s:%s: %s/%d %s" % (path, msg.get("line", "?"), msg["type"], msg["level"], first))
            faults += 1

        for para in tree.findall(docutils.nodes.paragraph):
            raw = para.rawsource or ""
            for offset, line in enumerate(raw.split("\n")):
                if BULLET.match(line):
                    # A paragraph's line is that of its first line.
                    where = para.line + offset if para.line is not None else "?"
                    print("FAIL %s:%s: bullet line inside a paragraph (line %d of the paragraph): %s"
                          % (path, where, offset + 1, line.strip()[:70]))
                    faults += 1

    verdict = "DOCS PASS" if faults == 0 else "DOCS FAIL"
    print("%s %d files read, %d faults (docutils %s)" % (verdict, len(paths), faults, docutils.__version__))
    return 0 if faults == 0 else 1


# Faults planted by the self-test: name, text appended to the good file, a phrase that the failure must carry.
PLANTS = [
    ("bullet", "\n\nThe attempts were these.\n* An attempt written with no blank line before it.\n",
     "bullet line inside a paragraph"),
    ("table", "\n\n==========  ========  ========\nFigure      Before    After\n==========  ========  ========\n"
     "Hold        +26.7 / +15.5 +27.8\n==========  ========  ========\n", "Malformed table"),
    ("underline", "\n\nA title longer than its underline\n~~~~~~~~~~\n\nText.\n", "Title underline too short"),
    ("reference", "\n\nSee `a section that is not there`_.\n", "Unknown target name"),
]


def self_test(good, workdir):
    try:
        with open(good, encoding="utf-8") as handle:
            text = handle.read()
    except OSError as exc:
        print("self-test: FAIL, the good file cannot be read: %s" % exc)
        return 1
    os.makedirs(workdir, exist_ok=True)
    cases = [("untouched", text, None)] + [(n, text.rstrip("\n") + "\n" + t, m) for n, t, m in PLANTS]
    wrong = 0
    for name, body, phrase in cases:
        path = os.path.join(workdir, "%s.rst" % name)
        with open(path, "w", encoding="utf-8") as handle:
            handle.write(body)
        out = io.StringIO()
        status = check([path], out)
        lines = out.getvalue().splitlines()
        if phrase is None:
            ok = status == 0
            print("self-test %s: %s" % (name, "passes as it must" if ok else "failed: " + " | ".join(lines[:2])))
        else:
            hit = [l for l in lines if l.startswith("FAIL") and phrase in l]
            ok = status != 0 and bool(hit)
            print("self-test %s: %s" % (name, "fails as it must: " + hit[0] if ok else
                                        "misjudged (status %d): %s" % (status, " | ".join(lines[:2]))))
        wrong += 0 if ok else 1
    out = io.StringIO()
    status = check([os.path.join(workdir, "missing.rst")], out)
    ok = status != 0
    print("self-test missing file: %s" % ("fails as it must" if ok else "passed"))
    wrong += 0 if ok else 1
    print("document check self-test: %s" % ("PASS" if wrong == 0 else "FAIL, %d cases misjudged" % wrong))
    return 0 if wrong == 0 else 1


if __name__ == "__main__":
    if sys.argv[1:2] == ["--self-test"]:
        if len(sys.argv) != 4:
            print("usage: check_docs.py --self-test GOOD.rst WORKDIR")
            sys.exit(1)
        sys.exit(self_test(sys.argv[2], sys.argv[3]))
    sys.exit(check(sys.argv[1:]))
