/* Sequential fault simulation engine */

#include <stdarg.h>
#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

typedef uint64_t word;

enum { GATE_CUBES = 0, GATE_BUFFER = 1, GATE_INVERTER = 2, GATE_CLOCK_GATE = 3 };
enum { FAULT_NET = 0, FAULT_GATE = 1, FAULT_FLOP = 2, FAULT_SRAM = 3 };
enum {
    SLOT_CLK, SLOT_MEN, SLOT_WEN, SLOT_REN, SLOT_BIST_EN, SLOT_BIST_CLK, SLOT_BIST_MEN, SLOT_BIST_WEN,
    SLOT_BIST_REN, SLOT_CONTROLS
};

#define MAGIC 0x53514d31
#define MAX_INPUTS 16
#define MAX_ROUNDS 200

typedef struct {
    int inputs, on_first, on_count, off_first, off_count;
} Function;

typedef struct {
    int kind, function, output, first, count, level, state;
} Gate;

typedef struct {
    int clock, function, first, count;
    int clear, clear_level, preset, preset_level;
    int out_first, out_count;
} Flop;

typedef struct {
    int ports, address_bits, width, words, first;
} Sram;

typedef struct {
    int nets, gate_count, function_count, cube_count, flop_count, sram_count, tie_count, levels, latch_count;
    Function *functions;
    int *cube_first, *cube_length, *literals;
    Gate *gates;
    int *gate_inputs;
    Flop *flops;
    int *flop_data, *flop_outputs;
    Sram *srams;
    int *sram_pins;
    int *ties;
    int *driver;
    int *fanout_first, *fanout;
    int *clock_first, *clock_flops;
    int *async_first, *async_flops;
    int *sram_net_first, *sram_nets;
    int *level_first;
    char *keeps_old;
} Network;

typedef struct {
    const Network *network;
    int words, lanes;
    word *value, *old;
    int *logged, *log_list, log_count, round;
    char *scheduled;
    int *queue, *level_fill;
    word *flop_state, *latch;
    int *flop_stamp, *touched, touched_count, stamp;
    char *flop_pending;
    int *pending_flops, pending_flop_count;
    int *sram_stamp, *touched_srams, touched_sram_count;
    char *sram_pending;
    int *net_force, *gate_force, *flop_force, *sram_force;
    word *net_force_data, *gate_force_data, *flop_force_data, *sram_force_data;
    word *sram_clock, *sram_dout;
    size_t *sram_clock_first, *sram_dout_first;
    word **sram_memory;
    word *temp, *out_one, *out_zero, *pin_temp;
    word *sram_values;
    word *scratch_one;
    int *scratch_count;
    int net_sites, gate_sites, flop_sites, sram_slots, max_words;
    char error[256];
    int failed;
} Batch;

/* Power-up value of every flop, latch and macro output: -1 unknown, or 0 or 1 for a diagnostic run */
int seqsim_power_up = -1;

static void fail(Batch *batch, const char *format, ...)
{
    va_list arguments;
    if (batch->failed)
        return;
    batch->failed = 1;
    va_start(arguments, format);
    vsnprintf(batch->error, sizeof batch->error, format, arguments);
    va_end(arguments);
}

static int port_stride(const Sram *sram)
{
    return SLOT_CONTROLS + 2 * sram->address_bits + 5 * sram->width;
}

static int port_inputs(const Sram *sram)
{
    return SLOT_CONTROLS + 2 * sram->address_bits + 4 * sram->width;
}

static int sram_net(const Network *network, const Sram *sram, int port, int slot)
{
    return network->sram_pins[sram->first + port * port_stride(sram) + slot];
}

/* Network description */

typedef struct {
    const int *data;
    long length, position;
    int bad;
} Reader;

static int next(Reader *reader)
{
    if (reader->position >= reader->length) {
        reader->bad = 1;
        return 0;
    }
    return reader->data[reader->position++];
}

static int *counted_index(int count, int size, const int *keys, const int *values, int **first_out)
{
    int *first = calloc((size_t)size + 1, sizeof(int));
    int *list = malloc(sizeof(int) * (size_t)(count > 0 ? count : 1));
    for (int i = 0; i < count; i++)
        first[keys[i] + 1]++;
    for (int i = 0; i < size; i++)
        first[i + 1] += first[i];
    int *fill = calloc((size_t)size + 1, sizeof(int));
    for (int i = 0; i < count; i++)
        list[first[keys[i]] + fill[keys[i]]++] = values[i];
    free(fill);
    *first_out = first;
    return list;
}

void seqsim_free_network(void *handle)
{
    Network *network = handle;
    if (!network)
        return;
    free(network->functions);
    free(network->cube_first);
    free(network->cube_length);
    free(network->literals);
    free(network->gates);
    free(network->gate_inputs);
    free(network->flops);
    free(network->flop_data);
    free(network->flop_outputs);
    free(network->srams);
    free(network->sram_pins);
    free(network->ties);
    free(network->driver);
    free(network->fanout_first);
    free(network->fanout);
    free(network->clock_first);
    free(network->clock_flops);
    free(network->async_first);
    free(network->async_flops);
    free(network->sram_net_first);
    free(network->sram_nets);
    free(network->level_first);
    free(network->keeps_old);
    free(network);
}

void *seqsim_network(const int *data, long length, char *error, int error_size)
{
    Reader reader = {data, length, 0, 0};
    Network *network = calloc(1, sizeof(Network));
    if (next(&reader) != MAGIC) {
        snprintf(error, (size_t)error_size, "network description has the wrong magic number");
        free(network);
        return NULL;
    }
    network->nets = next(&reader);
    network->function_count = next(&reader);
    network->cube_count = next(&reader);
    int literal_count = next(&reader);
    network->gate_count = next(&reader);
    int gate_input_count = next(&reader);
    network->flop_count = next(&reader);
    int flop_data_count = next(&reader);
    int flop_output_count = next(&reader);
    network->sram_count = next(&reader);
    int sram_pin_count = next(&reader);
    network->tie_count = next(&reader);
    int nets = network->nets;

    /* Read the functions */
    network->functions = calloc((size_t)network->function_count + 1, sizeof(Function));
    network->cube_first = calloc((size_t)network->cube_count + 1, sizeof(int));
    network->cube_length = calloc((size_t)network->cube_count + 1, sizeof(int));
    network->literals = calloc((size_t)literal_count + 1, sizeof(int));
    int cube = 0, literal = 0;
    for (int f = 0; f < network->function_count && !reader.bad; f++) {
        Function *function = &network->functions[f];
        function->inputs = next(&reader);
        for (int half = 0; half < 2; half++) {
            int count = next(&reader);
            if (half == 0) {
                function->on_first = cube;
                function->on_count = count;
            } else {
                function->off_first = cube;
                function->off_count = count;
            }
            for (int c = 0; c < count && !reader.bad; c++) {
                int length_of_cube = next(&reader);
                if (cube >= network->cube_count || literal + length_of_cube > literal_count || length_of_cube < 0) {
                    reader.bad = 1;
                    break;
                }
                network->cube_first[cube] = literal;
                network->cube_length[cube] = length_of_cube;
                for (int k = 0; k < length_of_cube; k++)
                    network->literals[literal++] = next(&reader);
                cube++;
            }
        }
    }

    /* Read the gates in topological order */
    network->gates = calloc((size_t)network->gate_count + 1, sizeof(Gate));
    network->gate_inputs = calloc((size_t)gate_input_count + 1, sizeof(int));
    network->driver = malloc(sizeof(int) * (size_t)nets);
    for (int n = 0; n < nets; n++)
        network->driver[n] = -1;
    int input = 0;
    for (int g = 0; g < network->gate_count && !reader.bad; g++) {
        Gate *gate = &network->gates[g];
        gate->kind = next(&reader);
        gate->function = next(&reader);
        gate->output = next(&reader);
        gate->count = next(&reader);
        gate->first = input;
        gate->state = -1;
        if (gate->count > MAX_INPUTS || input + gate->count > gate_input_count || gate->output < 0 ||
            gate->output >= nets) {
            reader.bad = 1;
            break;
        }
        int level = 0;
        for (int k = 0; k < gate->count; k++) {
            int source = next(&reader);
            if (source < 0 || source >= nets) {
                reader.bad = 1;
                break;
            }
            network->gate_inputs[input++] = source;
            int driver = network->driver[source];
            if (driver >= g) {
                snprintf(error, (size_t)error_size, "gate %d reads a net driven later, not topological", g);
                seqsim_free_network(network);
                return NULL;
            }
            if (driver >= 0 && network->gates[driver].level >= level)
                level = network->gates[driver].level;
        }
        gate->level = level + 1;
        if (gate->level > network->levels)
            network->levels = gate->level;
        if (network->driver[gate->output] >= 0) {
            snprintf(error, (size_t)error_size, "net %d has two drivers", gate->output);
            seqsim_free_network(network);
            return NULL;
        }
        network->driver[gate->output] = g;
        if (gate->kind == GATE_CLOCK_GATE)
            gate->state = network->latch_count++;
    }

    /* Read the flops */
    network->flops = calloc((size_t)network->flop_count + 1, sizeof(Flop));
    network->flop_data = calloc((size_t)flop_data_count + 1, sizeof(int));
    network->flop_outputs = calloc((size_t)flop_output_count * 2 + 2, sizeof(int));
    int data_pin = 0, output = 0;
    for (int f = 0; f < network->flop_count && !reader.bad; f++) {
        Flop *flop = &network->flops[f];
        flop->clock = next(&reader);
        flop->function = next(&reader);
        flop->count = next(&reader);
        flop->first = data_pin;
        if (data_pin + flop->count > flop_data_count || flop->count > MAX_INPUTS) {
            reader.bad = 1;
            break;
        }
        for (int k = 0; k < flop->count; k++)
            network->flop_data[data_pin++] = next(&reader);
        flop->clear = next(&reader);
        flop->clear_level = next(&reader);
        flop->preset = next(&reader);
        flop->preset_level = next(&reader);
        flop->out_count = next(&reader);
        flop->out_first = output;
        if (output + flop->out_count > flop_output_count) {
            reader.bad = 1;
            break;
        }
        for (int k = 0; k < flop->out_count; k++) {
            network->flop_outputs[2 * output] = next(&reader);
            network->flop_outputs[2 * output + 1] = next(&reader);
            output++;
        }
    }

    /* Read the SRAM macros */
    network->srams = calloc((size_t)network->sram_count + 1, sizeof(Sram));
    network->sram_pins = calloc((size_t)sram_pin_count + 1, sizeof(int));
    int pin = 0;
    for (int s = 0; s < network->sram_count && !reader.bad; s++) {
        Sram *sram = &network->srams[s];
        sram->ports = next(&reader);
        sram->address_bits = next(&reader);
        sram->width = next(&reader);
        sram->words = next(&reader);
        sram->first = pin;
        int count = sram->ports * port_stride(sram);
        if (sram->width > 64 || sram->width < 1 || sram->words != 1 << sram->address_bits ||
            pin + count > sram_pin_count || sram->ports < 1 || sram->ports > 2) {
            reader.bad = 1;
            break;
        }
        for (int k = 0; k < count; k++)
            network->sram_pins[pin++] = next(&reader);
    }

    /* Read the tie nets */
    network->ties = calloc((size_t)network->tie_count * 2 + 2, sizeof(int));
    for (int t = 0; t < 2 * network->tie_count; t++)
        network->ties[t] = next(&reader);
    if (reader.bad || reader.position != length) {
        snprintf(error, (size_t)error_size, "network description is malformed at word %ld of %ld", reader.position,
                 length);
        seqsim_free_network(network);
        return NULL;
    }

    /* Index the readers of each net */
    int *keys = calloc((size_t)(gate_input_count + 1), sizeof(int));
    int *values = calloc((size_t)(gate_input_count + 1), sizeof(int));
    int count = 0;
    for (int g = 0; g < network->gate_count; g++) {
        const Gate *gate = &network->gates[g];
        for (int k = 0; k < gate->count; k++) {
            int source = network->gate_inputs[gate->first + k];
            int seen = 0;
            for (int j = 0; j < k; j++)
                seen |= network->gate_inputs[gate->first + j] == source;
            if (!seen) {
                keys[count] = source;
                values[count++] = g;
            }
        }
    }
    network->fanout = counted_index(count, nets, keys, values, &network->fanout_first);
    free(keys);
    free(values);

    keys = calloc((size_t)(2 * network->flop_count + 1), sizeof(int));
    values = calloc((size_t)(2 * network->flop_count + 1), sizeof(int));
    count = 0;
    for (int f = 0; f < network->flop_count; f++) {
        if (network->flops[f].clock >= 0) {
            keys[count] = network->flops[f].clock;
            values[count++] = f;
        }
    }
    network->clock_flops = counted_index(count, nets, keys, values, &network->clock_first);
    count = 0;
    for (int f = 0; f < network->flop_count; f++) {
        const Flop *flop = &network->flops[f];
        if (flop->clear >= 0) {
            keys[count] = flop->clear;
            values[count++] = f;
        }
        if (flop->preset >= 0 && flop->preset != flop->clear) {
            keys[count] = flop->preset;
            values[count++] = f;
        }
    }
    network->async_flops = counted_index(count, nets, keys, values, &network->async_first);
    free(keys);
    free(values);

    int room = 6 * network->sram_count + 1;
    keys = calloc((size_t)room, sizeof(int));
    values = calloc((size_t)room, sizeof(int));
    count = 0;
    for (int s = 0; s < network->sram_count; s++) {
        const Sram *sram = &network->srams[s];
        for (int p = 0; p < sram->ports; p++) {
            static const int clock_slots[3] = {SLOT_CLK, SLOT_BIST_EN, SLOT_BIST_CLK};
            for (int k = 0; k < 3; k++) {
                int net = network->sram_pins[sram->first + p * port_stride(sram) + clock_slots[k]];
                if (net >= 0) {
                    keys[count] = net;
                    values[count++] = s;
                }
            }
        }
    }
    network->sram_nets = counted_index(count, nets, keys, values, &network->sram_net_first);
    free(keys);
    free(values);

    /* Mark the nets whose value before a round the flops and macros read */
    network->keeps_old = calloc((size_t)nets, 1);
    for (int f = 0; f < network->flop_count; f++) {
        const Flop *flop = &network->flops[f];
        int pins[3] = {flop->clock, flop->clear, flop->preset};
        for (int k = 0; k < 3; k++)
            if (pins[k] >= 0)
                network->keeps_old[pins[k]] = 1;
        for (int k = 0; k < flop->count; k++)
            network->keeps_old[network->flop_data[flop->first + k]] = 1;
    }
    for (int s = 0; s < network->sram_count; s++) {
        const Sram *sram = &network->srams[s];
        for (int p = 0; p < sram->ports; p++)
            for (int slot = 0; slot < port_inputs(sram); slot++) {
                int net = sram_net(network, sram, p, slot);
                if (net >= 0)
                    network->keeps_old[net] = 1;
            }
    }

    network->level_first = calloc((size_t)network->levels + 2, sizeof(int));
    for (int g = 0; g < network->gate_count; g++)
        network->level_first[network->gates[g].level + 1]++;
    for (int l = 0; l <= network->levels; l++)
        network->level_first[l + 1] += network->level_first[l];
    return network;
}

/* Values */

#define ONE(batch, net) ((batch)->value + (size_t)(net) * 2 * (batch)->words)
#define ZERO(batch, net) (ONE(batch, net) + (batch)->words)
#define OLD_ONE(batch, net) ((batch)->old + (size_t)(net) * 2 * (batch)->words)

static void force(word *one, word *zero, const word *data, int words)
{
    for (int w = 0; w < words; w++) {
        word high = data[w], low = data[words + w];
        one[w] = (one[w] & ~(high | low)) | high;
        zero[w] = (zero[w] & ~(high | low)) | low;
    }
}

static void log_net(Batch *batch, int net)
{
    if (batch->logged[net] == batch->round || !batch->network->keeps_old[net])
        return;
    batch->logged[net] = batch->round;
    memcpy(OLD_ONE(batch, net), ONE(batch, net), sizeof(word) * 2 * (size_t)batch->words);
    batch->log_list[batch->log_count++] = net;
}

static const word *previous_value(Batch *batch, int net)
{
    return batch->logged[net] == batch->round ? OLD_ONE(batch, net) : ONE(batch, net);
}

static void schedule_readers(Batch *batch, int net)
{
    const Network *network = batch->network;
    for (int k = network->fanout_first[net]; k < network->fanout_first[net + 1]; k++) {
        int g = network->fanout[k];
        if (batch->scheduled[g])
            continue;
        batch->scheduled[g] = 1;
        int level = network->gates[g].level;
        batch->queue[network->level_first[level] + batch->level_fill[level]++] = g;
    }
}

/* Store a net's new value after its stuck-at forces; schedule its readers when it changed */
static int set_net(Batch *batch, int net, word *one, word *zero)
{
    int words = batch->words;
    if (batch->net_force[net] >= 0)
        force(one, zero, batch->net_force_data + (size_t)batch->net_force[net] * 2 * words, words);
    word *current = ONE(batch, net);
    if (!memcmp(current, one, sizeof(word) * (size_t)words) &&
        !memcmp(current + words, zero, sizeof(word) * (size_t)words))
        return 0;
    log_net(batch, net);
    memcpy(current, one, sizeof(word) * (size_t)words);
    memcpy(current + words, zero, sizeof(word) * (size_t)words);
    schedule_readers(batch, net);
    return 1;
}

/* Copy a pin's value, the net's present or previous one, with the pin's own stuck-at forces */
static void pin_value(Batch *batch, int net, const word *force_data, int previous, word *one, word *zero)
{
    int words = batch->words;
    if (net < 0) {
        memset(one, 0xff, sizeof(word) * (size_t)words);
        memset(zero, 0xff, sizeof(word) * (size_t)words);
    } else {
        const word *source = previous ? previous_value(batch, net) : ONE(batch, net);
        memcpy(one, source, sizeof(word) * (size_t)words);
        memcpy(zero, source + words, sizeof(word) * (size_t)words);
    }
    if (force_data)
        force(one, zero, force_data, words);
}

/* Evaluate a function by its cubes: a plane is set where some cube of its value can hold */
static void evaluate(const Network *network, int index, word **one, word **zero, word *out_one, word *out_zero,
                     int words)
{
    const Function *function = &network->functions[index];
    const word *sources[8 * MAX_INPUTS];
    int lengths[4 * MAX_INPUTS];
    int cubes[2] = {function->on_count, function->off_count};
    int count = 0, literal_count = 0;
    for (int half = 0; half < 2; half++) {
        int first = half ? function->off_first : function->on_first;
        for (int c = first; c < first + cubes[half]; c++) {
            const int *literal = network->literals + network->cube_first[c];
            lengths[count++] = network->cube_length[c];
            for (int k = 0; k < network->cube_length[c]; k++)
                sources[literal_count++] = (literal[k] & 1) ? one[literal[k] >> 1] : zero[literal[k] >> 1];
        }
    }
    for (int w = 0; w < words; w++) {
        const word **source = sources;
        const int *length = lengths;
        for (int half = 0; half < 2; half++) {
            word result = 0;
            for (int c = 0; c < cubes[half]; c++, length++) {
                word term = ~(word)0;
                for (int k = 0; k < *length; k++)
                    term &= (*source++)[w];
                result |= term;
            }
            if (half)
                out_zero[w] = result;
            else
                out_one[w] = result;
        }
    }
}

static void evaluate_gate(Batch *batch, int g)
{
    const Network *network = batch->network;
    const Gate *gate = &network->gates[g];
    int words = batch->words;
    word *one[MAX_INPUTS], *zero[MAX_INPUTS];
    for (int k = 0; k < gate->count; k++) {
        int net = network->gate_inputs[gate->first + k];
        one[k] = ONE(batch, net);
        zero[k] = ZERO(batch, net);
    }

    /* Apply the gate's pin faults on copies of its inputs */
    if (batch->gate_force[g] >= 0) {
        const word *data = batch->gate_force_data + (size_t)batch->gate_force[g] * MAX_INPUTS * 2 * words;
        for (int k = 0; k < gate->count; k++) {
            word *copy = batch->pin_temp + (size_t)k * 2 * words;
            memcpy(copy, one[k], sizeof(word) * (size_t)words);
            memcpy(copy + words, zero[k], sizeof(word) * (size_t)words);
            force(copy, copy + words, data + (size_t)k * 2 * words, words);
            one[k] = copy;
            zero[k] = copy + words;
        }
    }

    word *out_one = batch->out_one, *out_zero = batch->out_zero;
    switch (gate->kind) {
    case GATE_BUFFER:
        memcpy(out_one, one[0], sizeof(word) * (size_t)words);
        memcpy(out_zero, zero[0], sizeof(word) * (size_t)words);
        break;
    case GATE_INVERTER:
        memcpy(out_one, zero[0], sizeof(word) * (size_t)words);
        memcpy(out_zero, one[0], sizeof(word) * (size_t)words);
        break;
    case GATE_CUBES:
        evaluate(network, gate->function, one, zero, out_one, out_zero, words);
        break;
    case GATE_CLOCK_GATE: {
        /* The latch follows the enable while CLK is low and holds while it is high */
        evaluate(network, gate->function, one + 1, zero + 1, out_one, out_zero, words);
        word *latch = batch->latch + (size_t)gate->state * 2 * words;
        for (int w = 0; w < words; w++) {
            word low = zero[0][w], high = one[0][w];
            word latch_one = (low & out_one[w]) | (high & latch[w]);
            word latch_zero = (low & out_zero[w]) | (high & latch[words + w]);
            latch[w] = latch_one;
            latch[words + w] = latch_zero;
            out_one[w] = high & latch_one;
            out_zero[w] = low | latch_zero;
        }
        break;
    }
    default:
        fail(batch, "gate %d has unknown kind %d", g, gate->kind);
        return;
    }
    set_net(batch, gate->output, out_one, out_zero);
}

static void settle(Batch *batch)
{
    const Network *network = batch->network;
    for (int level = 1; level <= network->levels; level++) {
        int first = network->level_first[level];
        for (int k = 0; k < batch->level_fill[level]; k++) {
            int g = batch->queue[first + k];
            batch->scheduled[g] = 0;
            evaluate_gate(batch, g);
        }
        batch->level_fill[level] = 0;
    }
}

/* Flops */

static const word *flop_force(Batch *batch, int f, int slot)
{
    if (batch->flop_force[f] < 0)
        return NULL;
    return batch->flop_force_data + ((size_t)batch->flop_force[f] * (MAX_INPUTS + 3) + (size_t)slot) * 2 *
                                        batch->words;
}

static int update_flop(Batch *batch, int f)
{
    const Network *network = batch->network;
    const Flop *flop = &network->flops[f];
    int words = batch->words;
    word *buffer = batch->pin_temp;
    word *old_one = buffer, *old_zero = buffer + words, *new_one = buffer + 2 * words, *new_zero = buffer + 3 * words;
    word *certain = buffer + 4 * words, *possible = buffer + 5 * words;
    word *state = batch->flop_state + (size_t)f * 2 * words;
    word *next_one = batch->out_one, *next_zero = batch->out_zero;
    word *updated = buffer + 6 * words;
    word any = 0;

    /* Find the rising edges at the clock pin */
    pin_value(batch, flop->clock, flop_force(batch, f, 0), 1, old_one, old_zero);
    pin_value(batch, flop->clock, flop_force(batch, f, 0), 0, new_one, new_zero);
    for (int w = 0; w < words; w++) {
        possible[w] = old_zero[w] & new_one[w];
        certain[w] = possible[w] & ~old_one[w] & ~new_zero[w];
        any |= possible[w];
    }
    memcpy(updated, state, sizeof(word) * 2 * (size_t)words);

    /* Take the next state from the data before the edge */
    if (any) {
        word *one[MAX_INPUTS], *zero[MAX_INPUTS];
        word *pins = buffer + 8 * words;
        for (int k = 0; k < flop->count; k++) {
            one[k] = pins + (size_t)k * 2 * words;
            zero[k] = one[k] + words;
            pin_value(batch, network->flop_data[flop->first + k], flop_force(batch, f, 1 + k), 1, one[k], zero[k]);
        }
        evaluate(network, flop->function, one, zero, next_one, next_zero, words);
        for (int w = 0; w < words; w++) {
            word only = possible[w] & ~certain[w];
            updated[w] = (updated[w] & ~certain[w]) | (next_one[w] & certain[w]) | (next_one[w] & only);
            updated[words + w] = (updated[words + w] & ~certain[w]) | (next_zero[w] & certain[w]) |
                                 (next_zero[w] & only);
        }
    }

    /* Apply the asynchronous clear and preset at their present level */
    for (int which = 0; which < 2; which++) {
        int net = which ? flop->preset : flop->clear;
        int level = which ? flop->preset_level : flop->clear_level;
        if (net < 0)
            continue;
        pin_value(batch, net, flop_force(batch, f, flop->count + 1 + which), 0, new_one, new_zero);
        for (int w = 0; w < words; w++) {
            word active_possible = level ? new_one[w] : new_zero[w];
            word active_certain = level ? new_one[w] & ~new_zero[w] : new_zero[w] & ~new_one[w];
            if (which) {
                updated[words + w] &= ~active_certain;
                updated[w] |= active_possible;
            } else {
                updated[w] &= ~active_certain;
                updated[words + w] |= active_possible;
            }
        }
    }
    if (!memcmp(updated, state, sizeof(word) * 2 * (size_t)words))
        return 0;
    memcpy(state, updated, sizeof(word) * 2 * (size_t)words);
    if (!batch->flop_pending[f]) {
        batch->flop_pending[f] = 1;
        batch->pending_flops[batch->pending_flop_count++] = f;
    }
    return 1;
}

static void drive_flop(Batch *batch, int f)
{
    const Network *network = batch->network;
    const Flop *flop = &network->flops[f];
    int words = batch->words;
    word *state = batch->flop_state + (size_t)f * 2 * words;
    for (int k = 0; k < flop->out_count; k++) {
        int net = network->flop_outputs[2 * (flop->out_first + k)];
        int inverted = network->flop_outputs[2 * (flop->out_first + k) + 1];
        memcpy(batch->out_one, inverted ? state + words : state, sizeof(word) * (size_t)words);
        memcpy(batch->out_zero, inverted ? state : state + words, sizeof(word) * (size_t)words);
        set_net(batch, net, batch->out_one, batch->out_zero);
    }
}

/* SRAM macros */

typedef struct {
    word one, zero;
} Value;

static const word *sram_force(Batch *batch, int s, int port, int slot)
{
    if (batch->sram_force[s] < 0)
        return NULL;
    const Sram *sram = &batch->network->srams[s];
    size_t index = (size_t)batch->sram_force[s] + (size_t)port * (size_t)port_stride(sram) + (size_t)slot;
    return batch->sram_force_data + index * 2 * batch->words;
}

static Value lane_bit(const word *planes, int words, int lane)
{
    Value value;
    value.one = planes[lane >> 6] >> (lane & 63) & 1;
    value.zero = planes[words + (lane >> 6)] >> (lane & 63) & 1;
    return value;
}

static Value merge(Value first, Value second)
{
    Value value = {first.one | second.one, first.zero | second.zero};
    return value;
}

static Value choose(Value choice, Value low, Value high)
{
    Value value = {(choice.zero & low.one) | (choice.one & high.one), (choice.zero & low.zero) | (choice.one & high.zero)};
    return value;
}

static Value spread(Value bit, word full)
{
    Value value = {bit.one ? full : 0, bit.zero ? full : 0};
    return value;
}

static word full_mask(int width)
{
    return width >= 64 ? ~(word)0 : (((word)1 << width) - 1);
}

/* Gather a port's pin values of one lane into words, the BIST multiplexers resolved */
typedef struct {
    Value men, wen, ren, address, data, mask;
} PortLane;

static Value bus_lane(Batch *batch, const word *values, int first, int width, int lane)
{
    Value value = {0, 0};
    for (int i = 0; i < width; i++) {
        Value bit = lane_bit(values + (size_t)(first + i) * 2 * batch->words, batch->words, lane);
        value.one |= bit.one << i;
        value.zero |= bit.zero << i;
    }
    return value;
}

static PortLane port_lane(Batch *batch, const Sram *sram, const word *values, int lane)
{
    int words = batch->words, bits = sram->address_bits, width = sram->width;
    Value select = lane_bit(values + (size_t)SLOT_BIST_EN * 2 * words, words, lane);
    PortLane port;
    port.men = choose(select, lane_bit(values + (size_t)SLOT_MEN * 2 * words, words, lane),
                      lane_bit(values + (size_t)SLOT_BIST_MEN * 2 * words, words, lane));
    port.wen = choose(select, lane_bit(values + (size_t)SLOT_WEN * 2 * words, words, lane),
                      lane_bit(values + (size_t)SLOT_BIST_WEN * 2 * words, words, lane));
    port.ren = choose(select, lane_bit(values + (size_t)SLOT_REN * 2 * words, words, lane),
                      lane_bit(values + (size_t)SLOT_BIST_REN * 2 * words, words, lane));
    int address = SLOT_CONTROLS, bist_address = address + bits, data = bist_address + bits;
    int mask = data + width, bist_data = mask + width, bist_mask = bist_data + width;
    port.address = choose(spread(select, full_mask(bits)), bus_lane(batch, values, address, bits, lane),
                          bus_lane(batch, values, bist_address, bits, lane));
    port.data = choose(spread(select, full_mask(width)), bus_lane(batch, values, data, width, lane),
                       bus_lane(batch, values, bist_data, width, lane));
    port.mask = choose(spread(select, full_mask(width)), bus_lane(batch, values, mask, width, lane),
                       bus_lane(batch, values, bist_mask, width, lane));
    return port;
}

static Value memory_word(Batch *batch, int s, int lane, int address)
{
    const Sram *sram = &batch->network->srams[s];
    word *memory = batch->sram_memory[(size_t)s * batch->lanes + lane];
    if (!memory) {
        Value value = {full_mask(sram->width), full_mask(sram->width)};
        return value;
    }
    Value value = {memory[address], memory[sram->words + address]};
    return value;
}

static int choices(Value bit, int *list)
{
    int count = 0;
    if (bit.zero & 1)
        list[count++] = 0;
    if (bit.one & 1)
        list[count++] = 1;
    return count;
}

typedef struct {
    Value read;
    int written_count, touched_count;
    int *written, *touched;
    Value *write_value;
    int *write_outcomes;
    char *read_mark;
} PortResult;

/* Merge the outcomes of every binary completion of edge, MEN, WEN, REN and address, as the reference model does */
static void port_access(Batch *batch, int s, int lane, const PortLane *port, int certain, Value held, PortResult *result)
{
    const Sram *sram = &batch->network->srams[s];
    int bits = sram->address_bits;
    word free_bits = port->address.one & port->address.zero & full_mask(bits);
    word base = port->address.one & ~port->address.zero & full_mask(bits);
    int free_list[32], free_count = 0;
    for (int i = 0; i < bits; i++)
        if (free_bits >> i & 1)
            free_list[free_count++] = i;
    int edges[2] = {1, 0}, edge_count = certain ? 1 : 2;
    int enables[2], writes[2], reads[2];
    int enable_count = choices(port->men, enables);
    int write_count = choices(port->wen, writes);
    int read_count = choices(port->ren, reads);
    int outcomes = 0, have_read = 0;
    result->written_count = 0;
    result->touched_count = 0;
    for (int e = 0; e < edge_count; e++)
        for (int m = 0; m < enable_count; m++)
            for (int w = 0; w < write_count; w++)
                for (int r = 0; r < read_count; r++)
                    for (long combination = 0; combination < 1L << free_count; combination++) {
                        int address = (int)base;
                        for (int k = 0; k < free_count; k++)
                            if (combination >> k & 1)
                                address |= 1 << free_list[k];
                        outcomes++;
                        Value old = memory_word(batch, s, lane, address);
                        int active = edges[e] && enables[m];
                        Value new = choose(port->mask, old, port->data);
                        Value data = held;
                        if (active && writes[w]) {
                            if (result->write_outcomes[address]++ == 0) {
                                result->write_value[address] = new;
                                result->written[result->written_count++] = address;
                            } else {
                                result->write_value[address] = merge(result->write_value[address], new);
                            }
                        }
                        if (active && reads[r]) {
                            data = writes[w] ? new : old;
                            if (!result->read_mark[address]) {
                                result->read_mark[address] = 1;
                                result->touched[result->touched_count++] = address;
                            }
                        }
                        result->read = have_read ? merge(result->read, data) : data;
                        have_read = 1;
                    }

    /* Keep the old word where some outcome leaves it alone */
    for (int k = 0; k < result->written_count; k++) {
        int address = result->written[k];
        if (result->write_outcomes[address] < outcomes)
            result->write_value[address] = merge(result->write_value[address], memory_word(batch, s, lane, address));
    }
}

static void clear_result(PortResult *result)
{
    for (int k = 0; k < result->written_count; k++)
        result->write_outcomes[result->written[k]] = 0;
    for (int k = 0; k < result->touched_count; k++)
        result->read_mark[result->touched[k]] = 0;
    result->written_count = 0;
    result->touched_count = 0;
}

static int update_sram(Batch *batch, int s)
{
    const Network *network = batch->network;
    const Sram *sram = &network->srams[s];
    int words = batch->words, inputs = port_inputs(sram);
    word *possible[2], *certain[2], *active[2];
    word any_active = 0;
    for (int p = 0; p < sram->ports; p++) {
        possible[p] = batch->temp + (size_t)(3 * p) * words;
        certain[p] = possible[p] + words;
        active[p] = certain[p] + words;
        word *values = batch->sram_values + (size_t)p * inputs * 2 * words;

        /* Find the rising edges of the multiplexed clock */
        word *clock = batch->pin_temp, *select = clock + 2 * words, *bist_clock = clock + 4 * words;
        pin_value(batch, sram_net(network, sram, p, SLOT_CLK), sram_force(batch, s, p, SLOT_CLK), 0, clock,
                  clock + words);
        pin_value(batch, sram_net(network, sram, p, SLOT_BIST_EN), sram_force(batch, s, p, SLOT_BIST_EN), 0, select,
                  select + words);
        pin_value(batch, sram_net(network, sram, p, SLOT_BIST_CLK), sram_force(batch, s, p, SLOT_BIST_CLK), 0,
                  bist_clock, bist_clock + words);
        word *previous = batch->sram_clock + batch->sram_clock_first[s] + (size_t)p * 2 * words;
        word any = 0;
        for (int w = 0; w < words; w++) {
            word one = (select[words + w] & clock[w]) | (select[w] & bist_clock[w]);
            word zero = (select[words + w] & clock[words + w]) | (select[w] & bist_clock[words + w]);
            possible[p][w] = previous[words + w] & one;
            certain[p][w] = possible[p][w] & ~previous[w] & ~zero;
            previous[w] = one;
            previous[words + w] = zero;
            any |= possible[p][w];
        }
        memset(active[p], 0, sizeof(word) * (size_t)words);
        if (!any)
            continue;

        /* Read the port's pins as they were before the edge */
        for (int slot = 0; slot < inputs; slot++) {
            word *target = values + (size_t)slot * 2 * words;
            pin_value(batch, sram_net(network, sram, p, slot), sram_force(batch, s, p, slot), 1, target,
                      target + words);
        }
        const word *sel = values + (size_t)SLOT_BIST_EN * 2 * words;
        for (int w = 0; w < words; w++) {
            word sel_one = sel[w], sel_zero = sel[words + w];
#define MUXED_ONE(slot, bist) ((sel_zero & values[(size_t)(slot) * 2 * words + w]) | \
                               (sel_one & values[(size_t)(bist) * 2 * words + w]))
            word men = MUXED_ONE(SLOT_MEN, SLOT_BIST_MEN);
            word wen = MUXED_ONE(SLOT_WEN, SLOT_BIST_WEN);
            word ren = MUXED_ONE(SLOT_REN, SLOT_BIST_REN);
#undef MUXED_ONE
            active[p][w] = possible[p][w] & men & (wen | ren);
            any_active |= active[p][w];
        }
    }
    if (!any_active)
        return 0;

    /* Run the accesses lane by lane */
    int changed = 0;
    PortResult results[2];
    /* Lay the scratch out by the largest macro, so that every macro finds its counters and marks cleared */
    for (int p = 0; p < 2; p++) {
        results[p].written = batch->scratch_count + (size_t)p * 4 * batch->max_words;
        results[p].touched = results[p].written + batch->max_words;
        results[p].write_outcomes = results[p].touched + batch->max_words;
        results[p].write_value = (Value *)(batch->scratch_one) + (size_t)p * batch->max_words;
        results[p].read_mark = (char *)(results[p].write_outcomes + batch->max_words);
        results[p].written_count = 0;
        results[p].touched_count = 0;
    }
    for (int w = 0; w < words; w++) {
        word lanes = 0;
        for (int p = 0; p < sram->ports; p++)
            lanes |= active[p][w];
        while (lanes) {
            int bit = __builtin_ctzll(lanes);
            lanes &= lanes - 1;
            int lane = w * 64 + bit;
            int taking[2] = {0, 0};
            Value held[2];
            for (int p = 0; p < sram->ports; p++) {
                word *dout = batch->sram_dout + batch->sram_dout_first[s] + (size_t)p * sram->width * 2 * words;
                held[p] = bus_lane(batch, dout, 0, sram->width, lane);
                if (!(possible[p][w] >> bit & 1))
                    continue;
                const word *values = batch->sram_values + (size_t)p * inputs * 2 * words;
                PortLane port = port_lane(batch, sram, values, lane);
                port_access(batch, s, lane, &port, (int)(certain[p][w] >> bit & 1), held[p], &results[p]);
                taking[p] = 1;
            }

            /* Combine the ports */
            /* A word both ports write in one edge, or one port reads while the other writes, keeps only the bits
               both outcomes agree on, since the kit's model then depends on the order of its events. */
            Value outputs[2];
            for (int p = 0; p < sram->ports; p++) {
                if (!taking[p])
                    continue;
                Value value = results[p].read;
                for (int q = 0; q < sram->ports; q++) {
                    if (q == p || !taking[q])
                        continue;
                    for (int k = 0; k < results[p].touched_count; k++) {
                        int address = results[p].touched[k];
                        if (results[q].write_outcomes[address])
                            value = merge(value, results[q].write_value[address]);
                    }
                }
                outputs[p] = value;
            }
            for (int p = 0; p < sram->ports; p++) {
                if (!taking[p])
                    continue;
                for (int k = 0; k < results[p].written_count; k++) {
                    int address = results[p].written[k];
                    Value value = results[p].write_value[address];
                    int q = 1 - p;
                    if (p == 1 && taking[0] && results[0].write_outcomes[address])
                        continue;
                    if (q < sram->ports && taking[q] && results[q].write_outcomes[address])
                        value = merge(value, results[q].write_value[address]);
                    word **slot = &batch->sram_memory[(size_t)s * batch->lanes + lane];
                    if (!*slot) {
                        *slot = malloc(sizeof(word) * 2 * (size_t)sram->words);
                        for (int a = 0; a < 2 * sram->words; a++)
                            (*slot)[a] = full_mask(sram->width);
                    }
                    (*slot)[address] = value.one;
                    (*slot)[sram->words + address] = value.zero;
                }
            }
            for (int p = 0; p < sram->ports; p++) {
                if (!taking[p])
                    continue;
                clear_result(&results[p]);
                if (outputs[p].one == held[p].one && outputs[p].zero == held[p].zero)
                    continue;
                word *dout = batch->sram_dout + batch->sram_dout_first[s] + (size_t)p * sram->width * 2 * words;
                for (int i = 0; i < sram->width; i++) {
                    word *planes = dout + (size_t)i * 2 * words;
                    word lane_mask = (word)1 << bit;
                    planes[w] = (planes[w] & ~lane_mask) | ((outputs[p].one >> i & 1) << bit);
                    planes[words + w] = (planes[words + w] & ~lane_mask) | ((outputs[p].zero >> i & 1) << bit);
                }
                changed = 1;
            }
        }
    }
    if (changed)
        batch->sram_pending[s] = 1;
    return changed;
}

static void drive_sram(Batch *batch, int s)
{
    const Network *network = batch->network;
    const Sram *sram = &network->srams[s];
    int words = batch->words;
    for (int p = 0; p < sram->ports; p++) {
        word *dout = batch->sram_dout + batch->sram_dout_first[s] + (size_t)p * sram->width * 2 * words;
        for (int i = 0; i < sram->width; i++) {
            int net = sram_net(network, sram, p, port_inputs(sram) + i);
            if (net < 0)
                continue;
            memcpy(batch->out_one, dout + (size_t)i * 2 * words, sizeof(word) * (size_t)words);
            memcpy(batch->out_zero, dout + (size_t)i * 2 * words + words, sizeof(word) * (size_t)words);
            set_net(batch, net, batch->out_one, batch->out_zero);
        }
    }
}

/* Events */

static void touch_flop(Batch *batch, int f)
{
    if (batch->flop_stamp[f] == batch->stamp)
        return;
    batch->flop_stamp[f] = batch->stamp;
    batch->touched[batch->touched_count++] = f;
}

static void touch_sram(Batch *batch, int s)
{
    if (batch->sram_stamp[s] == batch->stamp)
        return;
    batch->sram_stamp[s] = batch->stamp;
    batch->touched_srams[batch->touched_sram_count++] = s;
}

/* Settle the logic, then clock and clear the flops and macros, until nothing changes */
static void run_event(Batch *batch, int everything)
{
    const Network *network = batch->network;
    for (int round = 0; round < MAX_ROUNDS; round++) {
        settle(batch);
        if (batch->failed)
            return;
        batch->stamp++;
        batch->touched_count = 0;
        batch->touched_sram_count = 0;
        if (everything && round == 0) {
            for (int f = 0; f < network->flop_count; f++)
                touch_flop(batch, f);
            for (int s = 0; s < network->sram_count; s++)
                touch_sram(batch, s);
        }
        for (int k = 0; k < batch->log_count; k++) {
            int net = batch->log_list[k];
            for (int j = network->clock_first[net]; j < network->clock_first[net + 1]; j++)
                touch_flop(batch, network->clock_flops[j]);
            for (int j = network->async_first[net]; j < network->async_first[net + 1]; j++)
                touch_flop(batch, network->async_flops[j]);
            for (int j = network->sram_net_first[net]; j < network->sram_net_first[net + 1]; j++)
                touch_sram(batch, network->sram_nets[j]);
        }
        batch->pending_flop_count = 0;
        for (int k = 0; k < batch->touched_count; k++)
            update_flop(batch, batch->touched[k]);
        int srams_changed = 0;
        for (int k = 0; k < batch->touched_sram_count; k++)
            srams_changed |= update_sram(batch, batch->touched_srams[k]);

        /* Start a new round with the new flop and macro outputs */
        batch->round++;
        batch->log_count = 0;
        if (!batch->pending_flop_count && !srams_changed)
            return;
        for (int k = 0; k < batch->pending_flop_count; k++) {
            batch->flop_pending[batch->pending_flops[k]] = 0;
            drive_flop(batch, batch->pending_flops[k]);
        }
        for (int s = 0; s < network->sram_count; s++) {
            if (batch->sram_pending[s]) {
                batch->sram_pending[s] = 0;
                drive_sram(batch, s);
            }
        }
    }
    fail(batch, "the state does not settle within %d rounds", MAX_ROUNDS);
}

static void drive_input(Batch *batch, int net, int value)
{
    int words = batch->words;
    for (int w = 0; w < words; w++) {
        batch->out_one[w] = value ? ~(word)0 : 0;
        batch->out_zero[w] = value ? 0 : ~(word)0;
    }
    set_net(batch, net, batch->out_one, batch->out_zero);
}

/* Lane compaction */

/* Rewrite count planes of old_words words each into planes of new_words words, lane k taking old lane map[k];
   a plane never moves up in memory, so the rewrite can run in place. */
static void gather_planes(word *base, size_t count, int old_words, int new_words, const int *map, word *temp)
{
    for (size_t plane = 0; plane < count; plane++) {
        const word *source = base + plane * (size_t)old_words;
        for (int w = 0; w < new_words; w++) {
            word value = 0;
            for (int bit = 0; bit < 64; bit++) {
                int lane = map[w * 64 + bit];
                value |= (source[lane >> 6] >> (lane & 63) & 1) << bit;
            }
            temp[w] = value;
        }
        memcpy(base + plane * (size_t)new_words, temp, sizeof(word) * (size_t)new_words);
    }
}

/* Move the lanes still in play to the front, so that the later cycles run on fewer words */
static void compact(Batch *batch, int *lane_fault, word *pending, int net_sites, int gate_sites, int flop_sites,
                    int sram_slots)
{
    const Network *network = batch->network;
    int old_words = batch->words, old_lanes = batch->lanes;
    int *map = malloc(sizeof(int) * (size_t)old_lanes);
    int *faults = malloc(sizeof(int) * (size_t)old_lanes);
    int live = 1;
    map[0] = 0;
    faults[0] = -1;
    for (int lane = 1; lane < old_lanes; lane++) {
        if (pending[lane >> 6] >> (lane & 63) & 1) {
            map[live] = lane;
            faults[live++] = lane_fault[lane];
        }
    }
    int new_words = (live + 63) / 64, new_lanes = new_words * 64;
    for (int lane = live; lane < new_lanes; lane++) {
        map[lane] = 0;
        faults[lane] = -1;
    }
    word *temp = malloc(sizeof(word) * (size_t)new_words);
    size_t srams_planes_clock = 0, srams_planes_dout = 0;
    for (int s = 0; s < network->sram_count; s++) {
        srams_planes_clock += 2 * (size_t)network->srams[s].ports;
        srams_planes_dout += 2 * (size_t)network->srams[s].ports * network->srams[s].width;
    }
    gather_planes(batch->value, 2 * (size_t)network->nets, old_words, new_words, map, temp);
    gather_planes(batch->flop_state, 2 * (size_t)network->flop_count, old_words, new_words, map, temp);
    gather_planes(batch->latch, 2 * (size_t)network->latch_count, old_words, new_words, map, temp);
    gather_planes(batch->sram_clock, srams_planes_clock, old_words, new_words, map, temp);
    gather_planes(batch->sram_dout, srams_planes_dout, old_words, new_words, map, temp);
    gather_planes(batch->net_force_data, 2 * (size_t)net_sites, old_words, new_words, map, temp);
    gather_planes(batch->gate_force_data, 2 * (size_t)gate_sites * MAX_INPUTS, old_words, new_words, map, temp);
    gather_planes(batch->flop_force_data, 2 * (size_t)flop_sites * (MAX_INPUTS + 3), old_words, new_words, map,
                  temp);
    gather_planes(batch->sram_force_data, 2 * (size_t)sram_slots, old_words, new_words, map, temp);

    /* Carry the per-lane memories of the live lanes */
    word **memories = calloc((size_t)network->sram_count * new_lanes + 1, sizeof(word *));
    for (int s = 0; s < network->sram_count; s++) {
        for (int lane = 0; lane < old_lanes; lane++) {
            word *memory = batch->sram_memory[(size_t)s * old_lanes + lane];
            if (!memory)
                continue;
            int kept = -1;
            for (int k = 0; k < live; k++)
                if (map[k] == lane) {
                    kept = k;
                    break;
                }
            if (kept >= 0)
                memories[(size_t)s * new_lanes + kept] = memory;
            else
                free(memory);
        }
        for (int k = live; k < new_lanes; k++) {
            word *memory = memories[(size_t)s * new_lanes];
            if (memory) {
                memories[(size_t)s * new_lanes + k] = malloc(sizeof(word) * 2 * (size_t)network->srams[s].words);
                memcpy(memories[(size_t)s * new_lanes + k], memory, sizeof(word) * 2 * (size_t)network->srams[s].words);
            }
        }
    }
    free(batch->sram_memory);
    batch->sram_memory = memories;

    /* Renumber the lanes */
    size_t clocks = 0, outputs = 0;
    for (int s = 0; s < network->sram_count; s++) {
        batch->sram_clock_first[s] = clocks;
        batch->sram_dout_first[s] = outputs;
        clocks += (size_t)network->srams[s].ports * 2 * new_words;
        outputs += (size_t)network->srams[s].ports * network->srams[s].width * 2 * new_words;
    }
    memset(pending, 0, sizeof(word) * (size_t)old_words);
    for (int lane = 0; lane < new_lanes; lane++) {
        lane_fault[lane] = faults[lane];
        if (faults[lane] >= 0)
            pending[lane >> 6] |= (word)1 << (lane & 63);
    }
    batch->words = new_words;
    batch->lanes = new_lanes;
    free(temp);
    free(faults);
    free(map);
}

/* Batch set-up */

static void *allocate(size_t count, size_t size, int *bad)
{
    void *memory = calloc(count ? count : 1, size);
    if (!memory)
        *bad = 1;
    return memory;
}

static void release(Batch *batch)
{
    const Network *network = batch->network;
    if (batch->sram_memory) {
        for (size_t k = 0; k < (size_t)network->sram_count * batch->lanes; k++)
            free(batch->sram_memory[k]);
    }
    void *blocks[] = {batch->value, batch->old, batch->logged, batch->log_list, batch->scheduled, batch->queue,
                      batch->level_fill, batch->flop_state, batch->latch, batch->flop_stamp, batch->touched,
                      batch->flop_pending, batch->pending_flops, batch->sram_stamp, batch->touched_srams,
                      batch->sram_pending, batch->net_force, batch->gate_force, batch->flop_force, batch->sram_force,
                      batch->net_force_data, batch->gate_force_data, batch->flop_force_data, batch->sram_force_data,
                      batch->sram_clock, batch->sram_dout, batch->sram_clock_first, batch->sram_dout_first,
                      batch->sram_memory, batch->temp, batch->out_one, batch->out_zero, batch->pin_temp,
                      batch->sram_values, batch->scratch_one, batch->scratch_count};
    for (size_t k = 0; k < sizeof blocks / sizeof blocks[0]; k++)
        free(blocks[k]);
}

static void power_up(word *planes, size_t count, int words, int value)
{
    for (size_t k = 0; k < count; k++) {
        word *one = planes + k * 2 * (size_t)words;
        memset(one, value ? 0xff : 0, sizeof(word) * (size_t)words);
        memset(one + words, value ? 0 : 0xff, sizeof(word) * (size_t)words);
    }
}

static int set_up(Batch *batch, const Network *network, int words, int entry_count, const int *entries)
{
    int bad = 0, nets = network->nets;
    batch->network = network;
    batch->words = words;
    batch->lanes = words * 64;
    size_t plane = (size_t)2 * words;
    batch->value = allocate((size_t)nets * plane, sizeof(word), &bad);
    batch->old = allocate((size_t)nets * plane, sizeof(word), &bad);
    batch->logged = allocate((size_t)nets, sizeof(int), &bad);
    batch->log_list = allocate((size_t)nets, sizeof(int), &bad);
    batch->scheduled = allocate((size_t)network->gate_count, 1, &bad);
    batch->queue = allocate((size_t)network->gate_count, sizeof(int), &bad);
    batch->level_fill = allocate((size_t)network->levels + 2, sizeof(int), &bad);
    batch->flop_state = allocate((size_t)network->flop_count * plane, sizeof(word), &bad);
    batch->latch = allocate((size_t)network->latch_count * plane, sizeof(word), &bad);
    batch->flop_stamp = allocate((size_t)network->flop_count, sizeof(int), &bad);
    batch->touched = allocate((size_t)network->flop_count, sizeof(int), &bad);
    batch->flop_pending = allocate((size_t)network->flop_count, 1, &bad);
    batch->pending_flops = allocate((size_t)network->flop_count, sizeof(int), &bad);
    batch->sram_stamp = allocate((size_t)network->sram_count, sizeof(int), &bad);
    batch->touched_srams = allocate((size_t)network->sram_count, sizeof(int), &bad);
    batch->sram_pending = allocate((size_t)network->sram_count, 1, &bad);
    batch->net_force = allocate((size_t)nets, sizeof(int), &bad);
    batch->gate_force = allocate((size_t)network->gate_count, sizeof(int), &bad);
    batch->flop_force = allocate((size_t)network->flop_count, sizeof(int), &bad);
    batch->sram_force = allocate((size_t)network->sram_count, sizeof(int), &bad);
    batch->sram_clock_first = allocate((size_t)network->sram_count, sizeof(size_t), &bad);
    batch->sram_dout_first = allocate((size_t)network->sram_count, sizeof(size_t), &bad);
    if (bad)
        return 0;

    /* Lay out the state of the macros */
    size_t clocks = 0, outputs = 0;
    int max_words = 1, max_inputs = 1;
    for (int s = 0; s < network->sram_count; s++) {
        const Sram *sram = &network->srams[s];
        batch->sram_clock_first[s] = clocks;
        batch->sram_dout_first[s] = outputs;
        clocks += (size_t)sram->ports * plane;
        outputs += (size_t)sram->ports * sram->width * plane;
        if (sram->words > max_words)
            max_words = sram->words;
        if (sram->ports * port_inputs(sram) > max_inputs)
            max_inputs = sram->ports * port_inputs(sram);
    }
    batch->max_words = max_words;
    batch->sram_clock = allocate(clocks, sizeof(word), &bad);
    batch->sram_dout = allocate(outputs, sizeof(word), &bad);
    batch->sram_memory = allocate((size_t)network->sram_count * batch->lanes, sizeof(word *), &bad);
    batch->sram_values = allocate((size_t)max_inputs * plane, sizeof(word), &bad);
    batch->scratch_one = allocate((size_t)2 * max_words * 2, sizeof(word), &bad);
    batch->scratch_count = allocate((size_t)2 * 5 * max_words, sizeof(int), &bad);
    batch->temp = allocate((size_t)6 * words + plane, sizeof(word), &bad);
    batch->out_one = allocate((size_t)words, sizeof(word), &bad);
    batch->out_zero = allocate((size_t)words, sizeof(word), &bad);
    batch->pin_temp = allocate((size_t)(8 + 2 * MAX_INPUTS + 2) * words, sizeof(word), &bad);
    if (bad)
        return 0;

    /* Start every net, flop, latch and macro output unknown */
    memset(batch->value, 0xff, sizeof(word) * (size_t)nets * plane);
    memset(batch->flop_state, 0xff, sizeof(word) * (size_t)network->flop_count * plane);
    memset(batch->latch, 0xff, sizeof(word) * (size_t)network->latch_count * plane);
    memset(batch->sram_clock, 0xff, sizeof(word) * clocks);
    memset(batch->sram_dout, 0xff, sizeof(word) * outputs);
    if (seqsim_power_up == 0 || seqsim_power_up == 1) {
        power_up(batch->flop_state, (size_t)network->flop_count, words, seqsim_power_up);
        power_up(batch->latch, (size_t)network->latch_count, words, seqsim_power_up);
        power_up(batch->sram_dout, outputs / plane, words, seqsim_power_up);
    }
    for (int n = 0; n < nets; n++) {
        batch->logged[n] = -1;
        batch->net_force[n] = -1;
    }
    for (int g = 0; g < network->gate_count; g++)
        batch->gate_force[g] = -1;
    for (int f = 0; f < network->flop_count; f++)
        batch->flop_force[f] = -1;
    for (int s = 0; s < network->sram_count; s++)
        batch->sram_force[s] = -1;

    /* Number the fault sites and lay out their force masks */
    int net_sites = 0, gate_sites = 0, flop_sites = 0, sram_slots = 0;
    for (int k = 0; k < entry_count; k++) {
        const int *fault = entries + 5 * k + 1;
        int kind = fault[0], index = fault[1];
        if (entries[5 * k] < 1 || entries[5 * k] >= batch->lanes)
            return -1;
        switch (kind) {
        case FAULT_NET:
            if (index < 0 || index >= nets)
                return -1;
            if (batch->net_force[index] < 0)
                batch->net_force[index] = net_sites++;
            break;
        case FAULT_GATE:
            if (index < 0 || index >= network->gate_count || fault[2] < 0 || fault[2] >= network->gates[index].count)
                return -1;
            if (batch->gate_force[index] < 0)
                batch->gate_force[index] = gate_sites++;
            break;
        case FAULT_FLOP:
            if (index < 0 || index >= network->flop_count || fault[2] < 0 ||
                fault[2] >= network->flops[index].count + 3)
                return -1;
            if (batch->flop_force[index] < 0)
                batch->flop_force[index] = flop_sites++;
            break;
        case FAULT_SRAM:
            if (index < 0 || index >= network->sram_count || fault[2] < 0 ||
                fault[2] >= network->srams[index].ports * port_stride(&network->srams[index]))
                return -1;
            if (batch->sram_force[index] < 0) {
                batch->sram_force[index] = sram_slots;
                sram_slots += network->srams[index].ports * port_stride(&network->srams[index]);
            }
            break;
        default:
            return -1;
        }
        if (fault[3] != 0 && fault[3] != 1)
            return -1;
    }
    batch->net_sites = net_sites;
    batch->gate_sites = gate_sites;
    batch->flop_sites = flop_sites;
    batch->sram_slots = sram_slots;
    batch->net_force_data = allocate((size_t)net_sites * plane, sizeof(word), &bad);
    batch->gate_force_data = allocate((size_t)gate_sites * MAX_INPUTS * plane, sizeof(word), &bad);
    batch->flop_force_data = allocate((size_t)flop_sites * (MAX_INPUTS + 3) * plane, sizeof(word), &bad);
    batch->sram_force_data = allocate((size_t)sram_slots * plane, sizeof(word), &bad);
    if (bad)
        return 0;
    for (int k = 0; k < entry_count; k++) {
        const int *fault = entries + 5 * k + 1;
        int lane = entries[5 * k], kind = fault[0], index = fault[1], slot = fault[2], stuck = fault[3];
        word *data = NULL;
        switch (kind) {
        case FAULT_NET:
            data = batch->net_force_data + (size_t)batch->net_force[index] * plane;
            break;
        case FAULT_GATE:
            data = batch->gate_force_data + ((size_t)batch->gate_force[index] * MAX_INPUTS + slot) * plane;
            break;
        case FAULT_FLOP:
            data = batch->flop_force_data + ((size_t)batch->flop_force[index] * (MAX_INPUTS + 3) + slot) * plane;
            break;
        case FAULT_SRAM:
            data = batch->sram_force_data + ((size_t)batch->sram_force[index] + slot) * plane;
            break;
        }
        data[(stuck ? 0 : words) + (lane >> 6)] |= (word)1 << (lane & 63);
    }
    return 1;
}

/* Run one batch of faults through the tester cycles
   Lane 0 of word 0 is the good machine and fault k takes lane k + 1; each entry (lane, kind, index, slot, stuck)
   puts one site of a fault on its lane. */
int seqsim_run(void *handle, int words, int fault_count, int entry_count, const int *entries, int cycles,
               const int *timing,
               const unsigned char *input_values, int input_count, const int *input_nets, int clock_input,
               const unsigned char *expects, int output_count, const int *output_nets, int *detect_cycle,
               int *detect_port, int *possible_cycle, int *possible_port, int *mismatch_count, int *mismatches, int max_mismatches, int *simulated,
               int probe_count, const int *probe_nets, int *probe_values, unsigned char *trace, char *error,
               int error_size)
{
    const Network *network = handle;
    Batch batch;
    memset(&batch, 0, sizeof batch);
    if (words < 1 || (long)words * 64 < (long)fault_count + 1) {
        snprintf(error, (size_t)error_size, "%d words cannot hold %d faults", words, fault_count);
        return 0;
    }
    int status = set_up(&batch, network, words, entry_count, entries);
    if (status <= 0) {
        snprintf(error, (size_t)error_size, status < 0 ? "a fault names no site of the network" : "out of memory");
        release(&batch);
        return 0;
    }
    word *pending = calloc((size_t)words, sizeof(word));
    int *lane_fault = malloc(sizeof(int) * (size_t)batch.lanes);
    for (int lane = 0; lane < batch.lanes; lane++)
        lane_fault[lane] = lane >= 1 && lane <= fault_count ? lane - 1 : -1;
    for (int k = 0; k < fault_count; k++) {
        int lane = k + 1;
        pending[lane >> 6] |= (word)1 << (lane & 63);
        detect_cycle[k] = -1;
        detect_port[k] = -1;
        possible_cycle[k] = -1;
        possible_port[k] = -1;
    }
    int remaining = fault_count;
    mismatch_count[0] = 0;
    mismatch_count[1] = 0;

    /* Apply the tie cells and the net faults, and evaluate every gate once */
    for (int t = 0; t < network->tie_count; t++)
        drive_input(&batch, network->ties[2 * t], network->ties[2 * t + 1]);
    for (int n = 0; n < network->nets; n++) {
        if (batch.net_force[n] >= 0) {
            memcpy(batch.out_one, ONE(&batch, n), sizeof(word) * (size_t)words);
            memcpy(batch.out_zero, ZERO(&batch, n), sizeof(word) * (size_t)words);
            set_net(&batch, n, batch.out_one, batch.out_zero);
        }
    }
    for (int g = 0; g < network->gate_count; g++) {
        if (!batch.scheduled[g]) {
            batch.scheduled[g] = 1;
            int level = network->gates[g].level;
            batch.queue[network->level_first[level] + batch.level_fill[level]++] = g;
        }
    }

    /* Drive a forced power-up state onto the flop and macro outputs */
    if (seqsim_power_up == 0 || seqsim_power_up == 1) {
        for (int f = 0; f < network->flop_count; f++)
            drive_flop(&batch, f);
        for (int s = 0; s < network->sram_count; s++)
            drive_sram(&batch, s);
    }
    int first_event = 1;
    int clock_net = clock_input >= 0 ? input_nets[clock_input] : -1;

    int cycle;
    for (cycle = 0; cycle < cycles && !batch.failed; cycle++) {
        const int *times = timing + 4 * cycle;
        int rise = times[1], fall = times[2] >= 0 ? times[2] : times[0], strobe = times[3];

        /* Apply the inputs at the start of the cycle */
        for (int i = 0; i < input_count; i++) {
            if (i == clock_input)
                drive_input(&batch, input_nets[i], 0);
            else if (input_values[(size_t)cycle * input_count + i] <= 1)
                drive_input(&batch, input_nets[i], input_values[(size_t)cycle * input_count + i]);
        }
        run_event(&batch, first_event);
        first_event = 0;

        for (int step = 0; step < 3; step++) {
            /* Strobe the outputs at their place among the clock edges */
            int due = strobe >= 0 && ((step == 0 && (rise < 0 || strobe < rise)) ||
                                      (step == 1 && rise >= 0 && strobe >= rise && strobe < fall) ||
                                      (step == 2 && rise >= 0 && strobe >= fall));
            if (due) {
                for (int o = 0; o < output_count; o++) {
                    int expect = expects[(size_t)cycle * output_count + o];
                    const word *one = ONE(&batch, output_nets[o]), *zero = ZERO(&batch, output_nets[o]);
                    if (trace)
                        trace[(size_t)cycle * output_count + o] = (one[0] & zero[0] & 1) ? 2 : (one[0] & 1) ? 1
                                                                : (zero[0] & 1) ? 0 : 3;
                    if (expect > 1)
                        continue;
                    mismatch_count[1]++;
                    int good_one = (int)(one[0] & 1), good_zero = (int)(zero[0] & 1);
                    if (good_one == good_zero || good_one != expect) {
                        if (*mismatch_count < max_mismatches) {
                            mismatches[3 * *mismatch_count] = cycle;
                            mismatches[3 * *mismatch_count + 1] = o;
                            mismatches[3 * *mismatch_count + 2] = good_one == good_zero ? 2 : good_one;
                        }
                        (*mismatch_count)++;
                        continue;
                    }
                    for (int w = 0; w < batch.words; w++) {
                        /* Note where a fault first shows an unknown against a known good value */
                        word unknown = one[w] & zero[w] & pending[w];
                        while (unknown) {
                            int fault = lane_fault[w * 64 + __builtin_ctzll(unknown)];
                            unknown &= unknown - 1;
                            if (possible_cycle[fault] < 0) {
                                possible_cycle[fault] = cycle;
                                possible_port[fault] = o;
                            }
                        }
                        word found = (expect ? zero[w] & ~one[w] : one[w] & ~zero[w]) & pending[w];
                        if (!found)
                            continue;
                        pending[w] &= ~found;
                        while (found) {
                            int fault = lane_fault[w * 64 + __builtin_ctzll(found)];
                            found &= found - 1;
                            detect_cycle[fault] = cycle;
                            detect_port[fault] = o;
                            remaining--;
                        }
                    }
                }
            }
            if (step == 0 && rise >= 0 && clock_net >= 0) {
                drive_input(&batch, clock_net, 1);
                run_event(&batch, 0);
            } else if (step == 1 && rise >= 0 && clock_net >= 0) {
                drive_input(&batch, clock_net, 0);
                run_event(&batch, 0);
            }
        }
        if (fault_count > 0 && remaining == 0) {
            cycle++;
            break;
        }

        /* Drop the detected lanes once a quarter of the words can go */
        int needed = (remaining + 1 + 63) / 64;
        if (fault_count > 0 && 4 * (batch.words - needed) >= batch.words)
            compact(&batch, lane_fault, pending, batch.net_sites, batch.gate_sites, batch.flop_sites,
                    batch.sram_slots);
    }
    *simulated = cycle;

    /* Read the probed nets of the good machine and of the first fault while it is in play */
    int probe_lane = -1;
    for (int lane = 0; lane < batch.lanes; lane++)
        if (lane_fault[lane] == 0)
            probe_lane = lane;
    for (int k = 0; k < probe_count && !batch.failed; k++) {
        for (int which = 0; which < 2; which++) {
            int lane = which ? probe_lane : 0, value = 3;
            if (lane >= 0) {
                Value bit = lane_bit(ONE(&batch, probe_nets[k]), batch.words, lane);
                value = bit.one && bit.zero ? 2 : bit.one ? 1 : bit.zero ? 0 : 3;
            }
            probe_values[2 * k + which] = value;
        }
    }
    free(lane_fault);
    free(pending);
    int ok = !batch.failed;
    if (!ok)
        snprintf(error, (size_t)error_size, "%s", batch.error);
    release(&batch);
    return ok;
}
