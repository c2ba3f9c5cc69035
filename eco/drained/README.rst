STATUS.DRAINED as a metal-only change
=====================================

These files made ``STATUS.DRAINED`` as a metal-only change on the final top database of the release 1.2
base: the RTL and bench patches applied to copies, the tap search, the metal-only stage, its make include
and its sign-off configuration. ``DRAINED`` is now part of the RTL of the top, so the build and the test
command no longer read them. They run as they stand at commit 334ce5c, where ``drained.mk`` was
``mk/drained.mk`` and ``mud_top_drained.toml`` was ``signoff/mud_top_drained.toml``; *Runs*, section
Release 1.2, records their runs.
