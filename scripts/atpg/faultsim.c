/*
 * parallel-pattern single-fault simulator in three-valued logic
 *
 * each signal is a pair of 64-bit words (one, zero): bit p of 'one' is set
 * when the signal is 1 in pattern p, bit p of 'zero' when it is 0, and
 * neither when it is unknown
 */

#include <stdint.h>
#include <stdlib.h>
#include <string.h>

enum { INPUT = 0, CONST0 = 1, CONST1 = 2, XSRC = 3, SOP = 4 };

static int nodes;
static const int *kind;
static const int *fanin_start;
static const int *fanin;
static const int *sop_start;
static const int *sop;
static const int *order;
static const int *level;
static const int *fanout_start;
static const int *fanout;
static const int *observed;

static uint64_t *good_one;
static uint64_t *good_zero;
static uint64_t *bad_one;
static uint64_t *bad_zero;
static unsigned char *touched;
static int *touched_list;
static int max_level;
static int **bucket;
static int *bucket_size;
static int *bucket_room;

/* sop record: products, then for each product its literal count and literals (position << 1 | negated) */
static void evaluate(int node, const uint64_t *one_in, const uint64_t *zero_in, int use_bad,
                     uint64_t *one_out, uint64_t *zero_out)
{
    const int *record = sop + sop_start[node];
    const int *inputs = fanin + fanin_start[node];
    int products = *record++;
    uint64_t one = 0;
    uint64_t zero = ~(uint64_t)0;
    for (int product = 0; product < products; product++) {
        int literals = *record++;
        uint64_t product_one = ~(uint64_t)0;
        uint64_t product_zero = 0;
        for (int literal = 0; literal < literals; literal++) {
            int code = *record++;
            int source = inputs[code >> 1];
            uint64_t source_one;
            uint64_t source_zero;
            if (use_bad && touched[source]) {
                source_one = bad_one[source];
                source_zero = bad_zero[source];
            } else {
                source_one = one_in[source];
                source_zero = zero_in[source];
            }
            if (code & 1) {
                product_one &= source_zero;
                product_zero |= source_one;
            } else {
                product_one &= source_one;
                product_zero |= source_zero;
            }
        }
        one |= product_one;
        zero &= product_zero;
    }
    *one_out = one;
    *zero_out = zero;
}

int fs_setup(int count, const int *kinds, const int *fanin_starts, const int *fanins,
             const int *sop_starts, const int *sops, const int *orders, const int *levels,
             const int *fanout_starts, const int *fanouts, const int *observes)
{
    nodes = count;
    kind = kinds;
    fanin_start = fanin_starts;
    fanin = fanins;
    sop_start = sop_starts;
    sop = sops;
    order = orders;
    level = levels;
    fanout_start = fanout_starts;
    fanout = fanouts;
    observed = observes;
    good_one = calloc(count, sizeof(uint64_t));
    good_zero = calloc(count, sizeof(uint64_t));
    bad_one = calloc(count, sizeof(uint64_t));
    bad_zero = calloc(count, sizeof(uint64_t));
    touched = calloc(count, 1);
    touched_list = calloc(count, sizeof(int));
    max_level = 0;
    for (int node = 0; node < count; node++) {
        if (levels[node] > max_level) {
            max_level = levels[node];
        }
    }
    bucket = calloc(max_level + 1, sizeof(int *));
    bucket_size = calloc(max_level + 1, sizeof(int));
    bucket_room = calloc(max_level + 1, sizeof(int));
    if (!good_one || !good_zero || !bad_one || !bad_zero || !touched || !touched_list || !bucket
        || !bucket_size || !bucket_room) {
        return -1;
    }
    return 0;
}

/* good machine: input words come in for INPUT nodes, in node order */
void fs_good(const uint64_t *input_one, const uint64_t *input_zero, uint64_t *one_out, uint64_t *zero_out)
{
    for (int index = 0; index < nodes; index++) {
        int node = order[index];
        switch (kind[node]) {
        case INPUT:
            good_one[node] = input_one[node];
            good_zero[node] = input_zero[node];
            break;
        case CONST0:
            good_one[node] = 0;
            good_zero[node] = ~(uint64_t)0;
            break;
        case CONST1:
            good_one[node] = ~(uint64_t)0;
            good_zero[node] = 0;
            break;
        case XSRC:
            good_one[node] = 0;
            good_zero[node] = 0;
            break;
        default:
            evaluate(node, good_one, good_zero, 0, &good_one[node], &good_zero[node]);
        }
    }
    if (one_out) {
        memcpy(one_out, good_one, nodes * sizeof(uint64_t));
        memcpy(zero_out, good_zero, nodes * sizeof(uint64_t));
    }
}

static void push(int node)
{
    int at = level[node];
    if (touched[node] & 2) {
        return;
    }
    touched[node] |= 2;
    if (bucket_size[at] == bucket_room[at]) {
        bucket_room[at] = bucket_room[at] ? 2 * bucket_room[at] : 64;
        bucket[at] = realloc(bucket[at], bucket_room[at] * sizeof(int));
    }
    bucket[at][bucket_size[at]++] = node;
}

/*
 * one fault at a time against the last good machine; returns the patterns
 * (as a bit mask within 'valid') on which an observed node differs with both
 * values known
 */
static uint64_t propagate(int site, int value, uint64_t valid)
{
    uint64_t detected = 0;
    int listed = 0;
    uint64_t one = value ? ~(uint64_t)0 : 0;
    uint64_t zero = value ? 0 : ~(uint64_t)0;
    if (((good_one[site] ^ one) | (good_zero[site] ^ zero)) & valid) {
        bad_one[site] = one;
        bad_zero[site] = zero;
        touched[site] = 1;
        touched_list[listed++] = site;
        if (observed[site]) {
            detected |= ((good_one[site] & zero) | (good_zero[site] & one)) & valid;
        }
        for (int edge = fanout_start[site]; edge < fanout_start[site + 1]; edge++) {
            push(fanout[edge]);
        }
        for (int at = level[site] + 1; at <= max_level; at++) {
            for (int index = 0; index < bucket_size[at]; index++) {
                int node = bucket[at][index];
                uint64_t node_one;
                uint64_t node_zero;
                touched[node] &= ~2;
                evaluate(node, good_one, good_zero, 1, &node_one, &node_zero);
                if (((node_one ^ good_one[node]) | (node_zero ^ good_zero[node])) & valid) {
                    bad_one[node] = node_one;
                    bad_zero[node] = node_zero;
                    touched[node] |= 1;
                    touched_list[listed++] = node;
                    if (observed[node]) {
                        detected |= ((good_one[node] & node_zero) | (good_zero[node] & node_one)) & valid;
                    }
                    for (int edge = fanout_start[node]; edge < fanout_start[node + 1]; edge++) {
                        push(fanout[edge]);
                    }
                }
            }
            bucket_size[at] = 0;
        }
    }
    for (int index = 0; index < listed; index++) {
        touched[touched_list[index]] = 0;
    }
    return detected;
}

/*
 * faults not yet detected (detected[f] == 0) are simulated; a detected fault
 * gets detected[f] = 1 and first[f] = its first pattern in the block; with
 * drop == 0 every listed fault is simulated and masks[f] keeps its patterns
 */
int fs_faults(int count, const int *sites, const int *values, unsigned char *detected, int *first,
              uint64_t valid, int drop, uint64_t *masks)
{
    int found = 0;
    for (int fault = 0; fault < count; fault++) {
        uint64_t mask;
        if (drop && detected[fault]) {
            continue;
        }
        mask = propagate(sites[fault], values[fault], valid);
        if (masks) {
            masks[fault] = mask;
        }
        if (mask && !detected[fault]) {
            detected[fault] = 1;
            first[fault] = __builtin_ctzll(mask);
            found++;
        }
    }
    return found;
}

/*
 * shift test with scan-enable faults, one faulty machine per lane and the
 * good machine in lane 0: 'cycles' shift edges from the given state, with
 * scan_in bits per chain and cycle; strobes from cycle 'compare_from' on are
 * compared with lane 0 for each chain's first 'compare[chain]' strobes.
 * A flop takes D in the lanes of take_d[f]; in the lanes of gated[f] it is
 * clocked only where the node gate_node[f] is 1.
 */
uint64_t fs_shift(int flops, const int *flop_node, const int *flop_chain, const int *flop_position,
                  int chains, const int *chain_start, const int *chain_length, const int *chain_flops,
                  int cycles, const unsigned char *scan_in, int compare_from, const int *compare,
                  int inputs_count, const int *input_nodes, const uint64_t *input_one_phase,
                  const uint64_t *input_zero_phase, int phase_cycle,
                  const int *d_node, const uint64_t *take_d, const uint64_t *gated, const int *gate_node,
                  int eval_count, const int *eval_nodes, const uint64_t *init_one, const uint64_t *init_zero)
{
    uint64_t *one = calloc(flops, sizeof(uint64_t));
    uint64_t *zero = calloc(flops, sizeof(uint64_t));
    uint64_t *next_one = calloc(flops, sizeof(uint64_t));
    uint64_t *next_zero = calloc(flops, sizeof(uint64_t));
    uint64_t detected = 0;
    (void)flop_chain;
    (void)flop_position;
    memcpy(one, init_one, flops * sizeof(uint64_t));
    memcpy(zero, init_zero, flops * sizeof(uint64_t));
    for (int cycle = 0; cycle < cycles; cycle++) {
        int phase = cycle >= phase_cycle;

        /* inputs of this phase, registers, then the listed cones */
        for (int index = 0; index < inputs_count; index++) {
            good_one[input_nodes[index]] = input_one_phase[2 * index + phase];
            good_zero[input_nodes[index]] = input_zero_phase[2 * index + phase];
        }
        for (int flop = 0; flop < flops; flop++) {
            good_one[flop_node[flop]] = one[flop];
            good_zero[flop_node[flop]] = zero[flop];
        }
        for (int index = 0; index < eval_count; index++) {
            int node = eval_nodes[index];
            evaluate(node, good_one, good_zero, 0, &good_one[node], &good_zero[node]);
        }

        /* strobe: the last register of each chain, against lane 0 */
        if (cycle >= compare_from) {
            for (int chain = 0; chain < chains; chain++) {
                if (cycle - compare_from < compare[chain]) {
                    int last = chain_flops[chain_start[chain] + chain_length[chain] - 1];
                    uint64_t good_is_one = (one[last] & 1) ? ~(uint64_t)0 : 0;
                    uint64_t good_is_zero = (zero[last] & 1) ? ~(uint64_t)0 : 0;
                    detected |= (good_is_one & zero[last]) | (good_is_zero & one[last]);
                }
            }
        }

        /* shift edge */
        for (int chain = 0; chain < chains; chain++) {
            const int *order = chain_flops + chain_start[chain];
            unsigned char bit = scan_in[(size_t)chain * cycles + cycle];
            for (int position = 0; position < chain_length[chain]; position++) {
                int flop = order[position];
                uint64_t shift_one;
                uint64_t shift_zero;
                if (position == 0) {
                    shift_one = bit ? ~(uint64_t)0 : 0;
                    shift_zero = bit ? 0 : ~(uint64_t)0;
                } else {
                    shift_one = one[order[position - 1]];
                    shift_zero = zero[order[position - 1]];
                }
                if (take_d[flop]) {
                    int node = d_node[flop];
                    shift_one = (shift_one & ~take_d[flop]) | (good_one[node] & take_d[flop]);
                    shift_zero = (shift_zero & ~take_d[flop]) | (good_zero[node] & take_d[flop]);
                }
                if (gated[flop]) {
                    int node = gate_node[flop];
                    uint64_t enable_one = good_one[node] & gated[flop];
                    uint64_t enable_zero = good_zero[node] & gated[flop];
                    uint64_t unknown = gated[flop] & ~enable_one & ~enable_zero;
                    uint64_t hold_one = one[flop];
                    uint64_t hold_zero = zero[flop];
                    uint64_t merged_one = shift_one & hold_one;
                    uint64_t merged_zero = shift_zero & hold_zero;
                    shift_one = (shift_one & ~enable_zero & ~unknown) | (hold_one & enable_zero) | (merged_one & unknown);
                    shift_zero = (shift_zero & ~enable_zero & ~unknown) | (hold_zero & enable_zero) | (merged_zero & unknown);
                }
                next_one[flop] = shift_one;
                next_zero[flop] = shift_zero;
            }
        }
        memcpy(one, next_one, flops * sizeof(uint64_t));
        memcpy(zero, next_zero, flops * sizeof(uint64_t));
    }
    free(one);
    free(zero);
    free(next_one);
    free(next_zero);
    return detected & ~(uint64_t)1;
}
