#!/bin/bash
# usage: tb/mutants/prove.sh OUTPUT_DIR [PROOF...]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tb/mutants
mkdir -p "$1"
out=$(cd "$1" && pwd)
shift
wanted=${*:-"byte_base even_bank response_bind join_response correction_read response_latency follow_delete decision_range"}
failed=0

# copy MODULE from FILE as module NAME into TARGET, with exactly one occurrence of OLD replaced by NEW
mutate() {
    python3 - "$@" <<'PYTHON'
import sys
path, module, name, old, new, target = sys.argv[1:]
text = open(path).read()
if text.count(old) != 1:
    sys.exit("%s: the mutated text occurs %d times" % (path, text.count(old)))
text = text.replace(old, new).replace("module %s (" % module, "module %s (" % name, 1)
open(target, "w").write(text)
PYTHON
}

# run one proof: NAME TOP FILES...
prove() {
    name=$1
    top=$2
    shift 2
    work=$out/$name
    {
        echo "[options]"
        echo "mode prove"
        echo "depth 3"
        echo
        echo "[engines]"
        echo "smtbmc yices"
        echo
        echo "[script]"
        echo "read_slang --top $top $(for file in "$@"; do [[ $file == *.svh ]] || basename "$file"; done | tr '\n' ' ')"
        echo "prep -top $top"
        echo "memory_map"
        echo "opt_clean"
        echo "setundef -zero -init"
        echo
        echo "[files]"
        for file in "$@"; do echo "$file"; done
    } > "$work/$name.sby"
    if (cd "$work" && sby -f "$name.sby" > "$work/sby.log" 2>&1); then
        echo "$name: PASS"
    else
        echo "$name: FAIL, see $work/sby.log"
        failed=1
    fi
}

for name in $wanted; do
    mkdir -p "$out/$name"
    case $name in
        byte_base)
            # tx_encode.v:123 '!tx_rst_n' stuck at 0 for byte_base alone
            mutate "$root/rtl/slice/tx_encode.v" tx_encode tx_encode_mutant \
                "            byte_base <= 8'd0;" \
                "            byte_base <= encode_boundary ? 8'd0 : encode_payload ? byte_base + 8'd5 : byte_base;" \
                "$out/$name/mutant.v" || { failed=1; continue; }
            prove $name byte_base_proof "$root/rtl/slice/tx_encode.v" "$root/rtl/slice/crc32_next_40.v" \
                "$root/rtl/slice/crc32_next_16.v" "$root/rtl/slice/rs_parity_next_40.v" \
                "$root/rtl/slice/rs_parity_next_48.v" "$out/$name/mutant.v" "$here/byte_base.sv"
            ;;
        even_bank)
            # rtmr_sram_32x46.v:12 even bank ren_in held at 1, modelled in the harness's read registers
            prove $name even_bank_proof "$root/rtl/slice/comp_client.v" "$root/rtl/slice/tx_realign.v" \
                "$here/client_registers.svh" "$here/realign_registers.svh" "$here/even_bank.sv"
            ;;
        response_bind)
            # comp_client.v:170 'i < count && !entry_ready[slot]' stuck at 1, in the slot 3 iteration or
            # for the bind alone
            mutate "$root/rtl/slice/comp_client.v" comp_client comp_client_slot3 \
                "            if (i < count && !entry_ready[slot]) begin" \
                "            if ((i < count && !entry_ready[slot]) || i == 3) begin" \
                "$out/$name/slot3.v" || { failed=1; continue; }
            mutate "$root/rtl/slice/comp_client.v" comp_client comp_client_bind \
                "        response_binds = 1'b0;" \
                "        response_binds = running && response_valid;" \
                "$out/$name/bind.v" || { failed=1; continue; }
            prove $name response_bind_proof "$root/rtl/slice/comp_client.v" "$out/$name/slot3.v" \
                "$out/$name/bind.v" "$here/client_registers.svh" "$here/response_bind.sv"
            ;;
        join_response)
            # rtmr_comp_arb.v:205 window[0] stuck at 0 in the WINDOW_OFFER compare, for rsp_valid_next
            # alone: a join window then also takes the offer's responses
            mutate "$root/rtl/top/rtmr_comp_arb.v" rtmr_comp_arb rtmr_comp_arb_mutant \
                "        endcase
" \
                "        endcase

        if (window == WINDOW_JOIN) begin
            if (paired && both_active && partner_valid) begin
                rsp_valid_next = 2'b11;
            end else if (owner_valid || timer_last || !paired || !both_active) begin
                rsp_valid_next[owner] = 1'b1;
            end
        end
" \
                "$out/$name/mutant.v" || { failed=1; continue; }
            prove $name join_response_proof "$root/rtl/top/rtmr_comp_arb.v" "$out/$name/mutant.v" \
                "$here/join_response.sv"
            ;;
        correction_read)
            # rtmr_sram_64x64.v:12 read_active held at 1 at ren_in of the correction buffer
            mutate "$root/rtl/slice/rx_correct.v" rx_correct rx_correct_mutant \
                "        .read_enable   (read_active)," \
                "        .read_enable   (1'b1)," \
                "$out/$name/mutant.v" || { failed=1; continue; }
            prove $name correction_read_proof "$root/rtl/slice/rx_correct.v" "$out/$name/mutant.v" \
                "$root/rtl/common/rtmr_sram_64x64.v" "$root/rtl/models/fakeregfile_64x64.v" \
                "$here/correction_read.sv"
            ;;
        response_latency)
            # the arbiter answers every request within 17 cycles, for the argument on tx_realign.v:572
            prove $name response_latency_proof "$root/rtl/top/rtmr_comp_arb.v" "$here/response_latency.sv"
            ;;
        follow_delete)
            # tx_realign.v:499 bit 2 of deleted_next stuck at 0 past head_found, which reaches only the
            # follow branch's delete, at most 3 while every decision lies in -4..+4
            mutate "$root/rtl/slice/tx_realign.v" tx_realign tx_realign_mutant \
                "                deleted_next = follow_amount_next;" \
                "                deleted_next = {1'b0, follow_amount_next[1:0]};" \
                "$out/$name/mutant.v" || { failed=1; continue; }
            prove $name follow_delete_proof "$root/rtl/slice/comp_client.v" "$root/rtl/slice/tx_realign.v" \
                "$out/$name/mutant.v" "$here/realign_registers.svh" "$here/follow_delete.sv"
            ;;
        decision_range)
            # every adjustment the arbiter drives lies in -4..+4, for the argument on tx_realign.v:499
            prove $name decision_range_proof "$root/rtl/top/rtmr_comp_arb.v" "$here/decision_range.sv"
            ;;
        *)
            echo "$name: unknown proof"
            failed=1
            ;;
    esac
done

exit $failed
