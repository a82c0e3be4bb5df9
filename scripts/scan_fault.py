import re

from scan_netlist import instance_span


def pin_text(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if match is None:
        raise ValueError(f"{name} has no pin {pin}")
    return match.group(1)


def reconnect(text, name, pin, net):
    start, end = instance_span(text, name)
    block, count = re.subn(r"\." + pin + r"\([^()]*\)", lambda _: f".{pin}({net})", text[start:end])
    if count != 1:
        raise ValueError(f"{name} has {count} pins {pin}")
    return text[:start] + block + text[end:]


def skip_flop(text, skipped, following):
    return reconnect(text, following, "SI", pin_text(text, skipped, "SI"))


def tie_enable(text, name):
    return reconnect(text, name, "SE", "1'b0")
