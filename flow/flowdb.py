"""OpenDB helpers shared by the flow's Python steps (run under openroad -python)."""
import sys

import odb
from openroad import Design, Tech


class Session:
    def __init__(self, db_path):
        self.tech = Tech()
        self.design = Design(self.tech)
        self.design.evalTclString("source flow/config.tcl")
        self.design.readDb(db_path)
        self.block = self.design.getBlock()
        self.db = self.block.getDataBase()
        self.dbu = self.block.getDbUnitsPerMicron()

    def setting(self, name):
        return self.design.evalTclString(f"set ::{name}")

    def number(self, name):
        return float(self.setting(name))

    def words(self, name):
        return self.design.evalTclString(f"join ${{::{name}}} \" \"").split()

    def tcl(self, command):
        return self.design.evalTclString(command)

    def um(self, value):
        return int(round(value * self.dbu))

    def master(self, name):
        found = self.db.findMaster(name)
        if found is None:
            fail(f"master {name} is not in the database")
        return found

    def write(self, path):
        self.design.writeDb(path)


def fail(message):
    print(f"ERROR: {message}", file=sys.stderr)
    sys.exit(1)


def snap_down(value, grid):
    return value - value % grid


def snap_up(value, grid):
    return value if value % grid == 0 else value + grid - value % grid
