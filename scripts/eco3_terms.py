"""Revision 3.3 terms in the released slice netlist."""


def find_terms(netlist, fail):
    cells = netlist.cells

    def register(name):
        return netlist.register(name)

    def driver_of(net, kind):
        name, _ = netlist.driver.get(net, (None, None))
        if name is None or not cells[name][0].startswith(kind):
            fail(f"net {net} is not driven by a {kind} cell")
        return name

    def through_buffers(net):
        while net in netlist.driver and cells[netlist.driver[net][0]][0].startswith("BUF"):
            net = cells[netlist.driver[net][0]][1]["A"]
        return net

    # The credit register's input: the response valid register ANDed with the released reset
    credit = register("u_query_engine.ms_qrsp_credit_reg")
    credit_and = driver_of(cells[credit][1]["D"], "AND2x")
    valid_qn = cells[register("u_query_engine.response_valid")][1]["QN"]
    response_valid = None
    reset_released = None
    for pin in ("A", "B"):
        net = cells[credit_and][1][pin]
        name, _ = netlist.driver.get(net, (None, None))
        if name and cells[name][0].startswith("INV") and through_buffers(cells[name][1]["A"]) == valid_qn:
            response_valid = net
            response_valid_inverse = cells[name][1]["A"]
        else:
            reset_released = net
    if response_valid is None or reset_released is None:
        fail("the credit register's AND2 does not take the response valid register and the reset")
    reset_inverter = driver_of(through_buffers(reset_released), "INV")
    reset_inverse = cells[reset_inverter][1]["A"]

    # The ID load: the AND4 on the C pin of the AO221 ahead of the AO32 at the input of each ID bit that is 1
    loads = set()
    for bit in (17, 30):
        data = register(f"u_apb.apb_prdata[{bit}]")
        select = driver_of(cells[data][1]["D"], "AO32x")
        value = driver_of(cells[select][1]["A1"], "AO221x")
        loads.add(cells[value][1]["C"])
    if len(loads) != 1:
        fail(f"ID bits 17 and 30 are loaded by different terms: {sorted(loads)}")
    id_load = loads.pop()
    id_and = driver_of(id_load, "AND4x")
    write_inverter = driver_of(cells[id_and][1]["D"], "INV")
    if through_buffers(cells[write_inverter][1]["A"]) != "apb_pwrite":
        fail("the ID load's D input is not the inverse of apb_pwrite")

    # clk_ready, true: the inverter on the register's output
    clk_ready_inverse = cells[register("u_bist.clk_ready")][1]["QN"]
    inverters = [name for name, (cell, pins) in cells.items() if cell.startswith("INV") and pins["A"] == clk_ready_inverse]
    if len(inverters) != 1:
        fail(f"clk_ready's output drives {len(inverters)} inverters, expected one")

    return {
        "clk_ready": cells[inverters[0]][1]["Y"],
        "response_valid_inverse": response_valid_inverse,
        "response_valid": response_valid,
        "reset_inverse": reset_inverse,
        "id_load": id_load,
        "id_bit1": cells[register("u_apb.apb_prdata[1]")][1]["D"],
        "id_bit8": cells[register("u_apb.apb_prdata[8]")][1]["D"],
    }
