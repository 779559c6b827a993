/* Pass table access */

#include <stdlib.h>

#include "dpd_model.h"
#include "pass_table.h"

int pass_table_load(int lanes, pass_table_t *table)
{
    const dpd_pass_t *source;
    int count;

    switch (lanes) {
    case 2:
        source = dpd_pass_table_2;
        count = DPD_PASSES_2;
        break;
    case 3:
        source = dpd_pass_table_3;
        count = DPD_PASSES_3;
        break;
    case 4:
        source = dpd_pass_table_4;
        count = DPD_PASSES_4;
        break;
    default:
        return -1;
    }

    table->lanes = lanes;
    table->count = count;
    table->pass = calloc(count, sizeof(pass_t));
    if (!table->pass)
        return -1;
    for (int p = 0; p < count; p++) {
        table->pass[p].row[0] = source[p].row_a;
        table->pass[p].row[1] = source[p].row_b;
        for (int lane = 0; lane < lanes; lane++) {
            table->pass[p].column[lane] = source[p].col[lane];
            table->pass[p].valid[lane][0] = source[p].valid_a[lane];
            table->pass[p].valid[lane][1] = source[p].valid_b[lane];
        }
    }
    return 0;
}

void pass_table_free(pass_table_t *table)
{
    free(table->pass);
    table->pass = NULL;
    table->count = 0;
}

int pass_table_spare_valid(int lanes)
{
    const dpd_pass_t *source = lanes == 2 ? dpd_pass_table_2 : dpd_pass_table_3;
    int count = lanes == 2 ? DPD_PASSES_2 : DPD_PASSES_3;
    int set = 0;

    if (lanes == 4)
        return 0;
    for (int p = 0; p < count; p++)
        for (int lane = lanes; lane < DPD_MAX_LANES; lane++)
            set += source[p].valid_a[lane] + source[p].valid_b[lane];
    return set;
}
