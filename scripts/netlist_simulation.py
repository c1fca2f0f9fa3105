# Netlist simulation helpers

import glob
import os
import re
import shlex
import subprocess


def read_ports(text, top):
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule", text, re.S)
    if not module:
        return None, []
    ports = []
    for statement in module.group(1).split(";"):
        declaration = re.match(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+)\s*$", statement)
        if declaration:
            width = int(declaration.group(3)) + 1 if declaration.group(2) else 0
            ports.append((declaration.group(1), width, declaration.group(5)))
    return module.group(1), ports


def write_cell_models(cell_models, path):
    # Copy the kit's RVT models once for each threshold flavour, since the kit models RVT alone
    kit_files = sorted(glob.glob(os.path.join(cell_models, "asap7sc7p5t_*.v")))
    kit_files.append(os.path.join(cell_models, "empty.v"))
    if len(kit_files) < 6 or not all(os.path.exists(kit_file) for kit_file in kit_files):
        return False
    with open(path, "w") as output:
        for flavour in ("R", "L", "SL"):
            for kit_file in kit_files:
                output.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", open(kit_file).read()))
                output.write("\n")
    return True


def simulate(simulator, work, top, files, prefix):
    # Echo the testbench's own lines as they come and keep the rest in the log
    log_path = os.path.join(work, "simulation.log")
    lines = []
    command = shlex.split(simulator) + [work, top] + files
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if line.startswith(prefix):
                print(line, end="", flush=True)
        returncode = process.wait()
    others = [line for line in lines if not line.startswith(prefix)]
    return returncode, lines, others, log_path
