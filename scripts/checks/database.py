# ============================================================================
# database.py
# Checked reading of an OpenDB database
# ============================================================================

import os
import sys

import odb


def fail_with(script):
    """A fail() that prints the script's verdict line and exits 1."""
    def fail(message):
        print(f"{script}: FAIL ({message})")
        sys.exit(1)
    return fail


def read_block(path, fail):
    if not os.path.isfile(path):
        fail(f"{path} missing")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no design")
    return chip.getBlock()
