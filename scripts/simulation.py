import os
import re
import shlex
import subprocess

from readers import InputError

MODEL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
               "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
FLAVORS = ("R", "L", "SL")


def cell_models(platform_dir, folder):
    # The kit ships behavioural models for RVT alone. LVT and SLVT cells have the same function, so
    # their models are the RVT text with the suffix changed and the primitives renamed apart.
    source = os.path.join(platform_dir, "verilog", "stdcell")
    os.makedirs(folder, exist_ok=True)
    paths = []
    for flavor in FLAVORS:
        path = os.path.join(folder, f"cells_{flavor}.v")
        parts = []
        for name in MODEL_FILES:
            model = os.path.join(source, name)
            if not os.path.isfile(model):
                raise InputError(f"missing cell model {model}")
            with open(model) as handle:
                text = handle.read()
            if flavor != "R":
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text)
                text = text.replace("altos_", f"altos_{flavor}_")
            parts.append(f"// from {model}\n{text}")
        with open(path, "w") as handle:
            handle.write("\n".join(parts))
        paths.append(path)
    return paths


def simulate(template, files, top, seed, folder, timeout, plusargs=()):
    if not template or not template.strip():
        raise InputError("no simulator command given (SIM_CMD in the tools make include)")
    for field in ("{files}", "{top}", "{seed}"):
        if field not in template:
            raise InputError(f"simulator command '{template}' lacks {field}")
    for path in files:
        if not os.path.isfile(path):
            raise InputError(f"missing source {path}")
    os.makedirs(folder, exist_ok=True)
    file_list = os.path.abspath(os.path.join(folder, "files.f"))
    with open(file_list, "w") as handle:
        handle.writelines(os.path.abspath(path) + "\n" for path in files)
    command = template.format(files=shlex.quote(file_list), top=top, seed=seed)
    if plusargs:
        command += " " + " ".join(shlex.quote(argument) for argument in plusargs)
    log_path = os.path.join(folder, "simulation.log")
    try:
        result = subprocess.run(command, shell=True, cwd=folder, capture_output=True, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        raise InputError(f"the simulation ran past {timeout} s: {command}")
    log = result.stdout + result.stderr
    with open(log_path, "w") as handle:
        handle.write(f"$ {command}\n{log}")
    return result.returncode, log, log_path
