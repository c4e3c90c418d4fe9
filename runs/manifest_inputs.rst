Hand-off manifest inputs
========================

A clean checkout of commit ``6d9da8e`` rebuilt with
``make signoff SIGNOFF_FLAGS=--release`` gave every hand-off view the
SHA-256 of the committed manifest, yet the chip's ``rebuilt`` check failed
on the manifest itself::

    FAIL  rebuilt      9 of 10 items passed
            fail handoff/MANIFEST: differs from build/handoff/MANIFEST

Cause
-----

The manifest's first line named "the last commit that changed a build
input". Commit ``2a2c770`` changed only ``tools/README.rst`` after the
manifest was committed, so every build after it wrote a newer commit into
its manifest than the committed one held. At the release commit
``87fef87`` the two agreed and the release run passed.

Fix
---

``scripts/manifest.py`` now writes an ``inputs`` line in place of the
commit: a SHA-256 over the path and SHA-256 of every file under the build
inputs (``rtl``, ``designs``, ``constraints``, ``flow``, ``mk``,
``scripts``, ``tools``, ``views``, ``eco`` and the ``Makefile``), tracked
or untracked, with ``*.rst`` and ``*.md`` left out. A commit that changes
only documents leaves the line as it is, and any change of an input moves
it. ``make handoff-views`` writes the manifest on every run and rewrites
the file only when its content changes.

``make manifest-check`` compares the committed manifest's line with the
checkout without building, and ``make manifest-check-stale`` clones the
repository, appends a comment to ``constraints/elbe_trk.sdc`` and expects
the check to fail. Both are CI steps. The stale check's first run at
commit ``b73a906``::

    MANIFEST FAIL: build/manifest_stale/handoff/MANIFEST is stale: it names
    'inputs 0c30cb93... 101 files', the checkout at build/manifest_stale
    gives 'inputs 13b646e6... 101 files'.
    manifest check fails on a stale manifest, as it must

Run
---

The working build holds the release build's views (same SHA-256 for all
14 files as release 1.0's manifest). In a fresh checkout at ``9172815``,
``make -t handoff-views`` marked them current, and ``make handoff-views``
then rewrote only the manifest, equal to the committed one.
``signoff run signoff/elbe_trk.toml --only lock,rebuilt`` on that build::

    PASS  lock         2 of 2 items passed
            pass files: 0 of 29 locked files are missing or changed
    PASS  rebuilt      10 of 10 items passed
            pass handoff/MANIFEST: equals build/handoff/MANIFEST

The same run was repeated after the documentation commit that adds this
record, with the same result (see below). The whole ``make signoff`` was
not run again for this change; its last full pass is the release run at
``87fef87`` (runs/release.rst).
