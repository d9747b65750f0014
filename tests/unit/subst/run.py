#!/usr/bin/env python3
# Substitution unit test runner

import os
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, '..', '..', '..'))
BUILD = os.path.join(ROOT, 'build', 'subst')

RTL = ['rtl/mmse_pkg.sv', 'rtl/mmse_clock_gate.sv', 'rtl/mmse_cmac_lane.sv', 'rtl/mmse_forward_subst.sv',
       'rtl/mmse_back_subst.sv', 'rtl/mmse_sram_regfile.sv', 'rtl/mmse_pingpong.sv']
MODELS = ['rtl/models/fakeregfile_64x64.v', 'tests/models/ICGx1_ASAP7_75t_R.v']
WAIVERS = os.path.join(HERE, 'waivers.vlt')


def run(command, cwd=ROOT):
    result = subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return result.returncode, result.stdout


def lint(lanes):
    passed = True
    for top in ['mmse_forward_subst', 'mmse_back_subst', 'mmse_pingpong']:
        command = ['verilator', '--lint-only', '-Wall', f'+define+MMSE_LANES={lanes}', '--top-module', top,
                   WAIVERS] + RTL + MODELS
        code, output = run(command)
        if code != 0:
            passed = False
            print(output)
        print(f'lint {top} LANES={lanes}: {"ok" if code == 0 else "FAIL"}', flush=True)
    return passed


def simulate(lanes):
    folder = os.path.join(BUILD, f'lanes{lanes}')
    os.makedirs(folder, exist_ok=True)
    command = ['verilator', '--binary', '--timing', '-Wno-fatal', '-Wno-lint', '-Wno-style', '--build-jobs', '4',
               '-O1', '--x-assign', 'unique', '--x-initial', 'unique', '--Mdir', folder, '-o', 'subst_tb', f'+define+MMSE_LANES={lanes}', '--top-module', 'subst_tb',
               WAIVERS] + RTL + MODELS + ['tests/unit/subst/subst_tb.sv']
    start = time.time()
    code, output = run(command)
    if code != 0:
        print(output)
        print(f'build LANES={lanes}: FAIL')
        return False
    print(f'build LANES={lanes}: {time.time() - start:.1f} s', flush=True)
    start = time.time()
    # Start every register from a random value, so that nothing relies on power-up zeros
    process = subprocess.Popen([os.path.join(folder, 'subst_tb'), '+verilator+rand+reset+2', '+verilator+seed+11'], cwd=HERE, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True)
    passed = False
    for line in process.stdout:
        print(f'  {line}', end='', flush=True)
        passed = passed or line.strip() == 'PASS'
    code = process.wait()
    print(f'simulate LANES={lanes}: {"ok" if passed and code == 0 else "FAIL"} in {time.time() - start:.1f} s',
          flush=True)
    return passed and code == 0


def main():
    lanes_list = [int(argument) for argument in sys.argv[1:]] or [2, 3, 1]
    results = []
    for lanes in lanes_list:
        results.append(lint(lanes))
        results.append(simulate(lanes))
    print('subst unit test:', 'PASS' if all(results) else 'FAIL')
    return 0 if all(results) else 1


if __name__ == '__main__':
    sys.exit(main())
