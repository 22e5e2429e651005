Sign-off, ninth full pass: four releases
========================================

Pass 9 adds release 2.1 to ``make signoff``. It is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit ``3ac821f`` with an empty ``build/``, beside the lock. A first clone of commit ``ced231c`` was stopped when release 2.1's RTL check failed in the working tree (``runs/lowpower_21.rst``, S1), and a second one of ``12c0a3e`` stopped after 39 min in release 2.1's layout, whose stage reports could not apply the fitted wire values of two corners in a one-corner session (fixed in ``3ac821f``). Neither got to a sign-off run.

PASS9BODY
