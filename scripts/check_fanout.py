import argparse
import re
import sys

from netlist import Design, NetlistError, output_pins

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
REPEATER = re.compile(r"^(BUF|INV|HB|CKINV)")
SPARE = re.compile(r"^spare_\d+_")


def sink_count(design, net):
    count = 0
    stack = [net]
    seen = {net}
    while stack:
        current = stack.pop()
        count += len(design.port_loads.get(current, []))
        for instance, pin in design.loads.get(current, []):
            cell_type, pins = design.cells[instance]
            if not REPEATER.match(cell_type):
                count += 1
                continue
            for output in pins.get("Y", []):
                if output is not None and output not in seen:
                    seen.add(output)
                    stack.append(output)
    return count


def main():
    arguments = argparse.ArgumentParser(description="largest register fanout, counted through buffers and inverters")
    arguments.add_argument("netlist")
    arguments.add_argument("--limit", type=int, default=32)
    arguments.add_argument("--top", type=int, default=20)
    options = arguments.parse_args()

    try:
        design = Design(options.netlist)
    except NetlistError as error:
        print(f"check_fanout: ERROR {error}")
        return 2

    # LOADS OF EVERY REGISTER
    fanout = []
    for instance, (cell_type, pins) in design.cells.items():
        if not REGISTER.match(cell_type):
            continue
        outputs = output_pins(cell_type)
        loads = sum(sink_count(design, net)
                    for pin, nets in pins.items() if pin in outputs
                    for net in nets if net is not None)
        fanout.append((loads, instance, cell_type))
    if not fanout:
        print(f"check_fanout: ERROR no registers in {options.netlist}")
        return 2
    fanout.sort(key=lambda entry: (-entry[0], entry[1]))

    # REPORT
    print(f"check_fanout: {options.netlist}, {len(fanout)} registers, top {options.top}")
    print(" loads  register")
    for loads, instance, cell_type in fanout[:options.top]:
        print(f"{loads:6d}  {instance}  ({cell_type})")
    spares = [loads for loads, instance, _ in fanout if SPARE.match(instance)]
    print(f"spare cells: {len(spares)} spare flip-flops counted among the registers, {sum(spares)} loads on them")
    largest, instance, _ = fanout[0]
    print(f"largest register fanout: {largest} loads ({instance})")
    over = [entry for entry in fanout if entry[0] > options.limit]
    if over:
        print(f"check_fanout: FAIL {len(over)} registers drive more than {options.limit} loads")
        return 1
    print(f"check_fanout: PASS no register drives more than {options.limit} loads")
    return 0


if __name__ == "__main__":
    sys.exit(main())
