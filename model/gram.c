/* Gram accumulation and macro map */

#include <string.h>

#include "dpd_model.h"

int model_rhs_per_band;

static const int diagonal_offset[4][4] = {
    { 0, 1, 2, 3 },
    { -1, 4, 5, 6 },
    { -1, -1, 7, 8 },
    { -1, -1, -1, 9 },
};

void gram_addr(int i, int j, int *macro, int *address)
{
    if (i > j) {
        int swap = i;
        i = j;
        j = swap;
    }

    /* Place right-hand side blocks after the last diagonal blocks */
    if (j == DPD_RHS_INDEX) {
        *macro = 4;
        *address = 20 + i;
        return;
    }

    int group = i / 4;
    int other = j / 4;
    int row = i % 4;
    int column = j % 4;

    if (group == other) {
        *macro = group < 6 ? 3 : 4;
        *address = (group < 6 ? 64 + 10 * group : 10 * (group - 6)) + diagonal_offset[row][column];
        return;
    }

    int block = 7 * group - group * (group - 1) / 2 + other - group - 1;
    *macro = block / 8;
    *address = 16 * (block % 8) + 4 * row + column;
}

uint64_t gram_read(const gram_image_t *image, int i, int j)
{
    int macro;
    int address;

    gram_addr(i, j, &macro, &address);
    return image->word[macro][address];
}

void gram_write(gram_image_t *image, int i, int j, uint64_t word)
{
    int macro;
    int address;

    gram_addr(i, j, &macro, &address);
    image->word[macro][address] = word;
}

/* Accumulate conj(a) * b */
static void accumulate(acc_t *acc, sample_t a, sample_t b)
{
    acc->re += (int64_t)a.i * b.i + (int64_t)a.q * b.q;
    acc->im += (int64_t)a.i * b.q - (int64_t)a.q * b.i;
}

static sample_t column_value(const capture_t *capture, const taps_t *taps, int n, int row, int column)
{
    if (column < DPD_UNKNOWNS)
        return taps->value[column];
    if (model_rhs_per_band)
        return unpack_sample(capture->ref[row / 16][n]);
    return target_at(capture, n);
}

int gram_accumulate(const capture_t *capture, const pass_table_t *table, gram_sums_t *sums)
{
    int faults = 0;

    memset(sums, 0, sizeof(*sums));
    for (int p = 0; p < table->count; p++) {
        const pass_t *pass = &table->pass[p];
        acc_t acc[DPD_MAX_LANES][2];
        taps_t taps;

        for (int slot = 0; slot < 2; slot++)
            if (pass->row[slot] < 0 || pass->row[slot] >= DPD_UNKNOWNS)
                return -1;
        for (int lane = 0; lane < table->lanes; lane++)
            if (pass->column[lane] < 0 || pass->column[lane] > DPD_RHS_INDEX)
                return -1;

        /* Sweep the capture with the tap register cleared */
        memset(acc, 0, sizeof(acc));
        taps_clear(&taps);
        for (int n = 0; n < DPD_SAMPLES; n++) {
            taps_shift(&taps, unpack_sample(capture->obs[0][n]), unpack_sample(capture->obs[1][n]));
            for (int slot = 0; slot < 2; slot++) {
                int row = pass->row[slot];
                for (int lane = 0; lane < table->lanes; lane++) {
                    sample_t value = column_value(capture, &taps, n, row, pass->column[lane]);
                    accumulate(&acc[lane][slot], taps.value[row], value);
                }
            }
        }

        /* Keep the valid entries, conjugated below the diagonal */
        for (int lane = 0; lane < table->lanes; lane++) {
            for (int slot = 0; slot < 2; slot++) {
                int row = pass->row[slot];
                int column = pass->column[lane];
                acc_t value = acc[lane][slot];

                if (!pass->valid[lane][slot])
                    continue;
                if (row > column) {
                    int swap = row;
                    row = column;
                    column = swap;
                    value.im = -value.im;
                }
                if (sums->written[row][column])
                    faults++;
                sums->written[row][column]++;
                sums->entry[row][column] = value;
            }
        }
    }
    return faults;
}

void gram_direct(const capture_t *capture, gram_sums_t *sums)
{
    static sample_t phi[DPD_SAMPLES][DPD_UNKNOWNS];

    memset(sums, 0, sizeof(*sums));
    basis_matrix(capture, phi);
    for (int i = 0; i < DPD_UNKNOWNS; i++) {
        for (int j = i; j <= DPD_RHS_INDEX; j++) {
            acc_t acc = { 0, 0 };
            for (int n = 0; n < DPD_SAMPLES; n++) {
                sample_t value;
                if (j < DPD_UNKNOWNS)
                    value = phi[n][j];
                else if (model_rhs_per_band)
                    value = unpack_sample(capture->ref[i / 16][n]);
                else
                    value = target_at(capture, n);
                accumulate(&acc, phi[n][i], value);
            }
            sums->entry[i][j] = acc;
            sums->written[i][j] = 1;
        }
    }
}

void gram_store(const gram_sums_t *sums, gram_image_t *image)
{
    memset(image, 0, sizeof(*image));
    for (int i = 0; i < DPD_UNKNOWNS; i++) {
        for (int j = i; j <= DPD_RHS_INDEX; j++) {
            if (!sums->written[i][j])
                continue;
            uint64_t re = acc_to_fp32(sums->entry[i][j].re);
            uint64_t im = acc_to_fp32(sums->entry[i][j].im);
            gram_write(image, i, j, (im << 32) | re);
        }
    }
}
